source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(STAGE_IN).odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

proc um {value} {
  global dbu
  expr {round($value * $dbu)}
}

# places already taken
# Macros with their halo and the channels' soft blockages close a grid point. Fixed cells such as taps and row-end
# caps only close the sites they stand on, so a group is placed around them.
set blocked {}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [um $macro_halo]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken [concat $taken $blocked]

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box a b c d
    if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} { return 1 }
  }
  return 0
}

# row pieces by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_piece {x y width} {
  global rows
  if {![dict exists $rows $y]} { return "" }
  foreach piece [dict get $rows $y] {
    lassign $piece low high orient
    if {$x >= $low && $x + $width <= $high} { return $orient }
  }
  return ""
}

# free place nearest a point for cells in stacked rows
# widths holds the width of each row's run of cells, from the lowest row up. Returns x, y and each row's orientation,
# or nothing if no place lies within reach of the point.
proc free_place {target_x target_y widths reach} {
  global rows taken site row_step
  set height [expr {[llength $widths] * $row_step}]
  set width [tcl::mathfunc::max {*}$widths]
  set near {}
  foreach box $taken {
    lassign $box a b c d
    if {$c > $target_x - $reach - $width && $a < $target_x + $reach + $width &&
        $d > $target_y - $reach - $height && $b < $target_y + $reach + $height} { lappend near $box }
  }
  set ys [lsort -integer [dict keys $rows]]
  set candidates {}
  foreach y $ys {
    if {abs($y - $target_y) <= $reach} { lappend candidates [list [expr {abs($y - $target_y)}] $y] }
  }
  set best ""
  set best_cost 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate dy y
    if {$best ne "" && $dy >= $best_cost} break
    set low_x [lindex [lindex [dict get $rows $y] 0] 0]
    set start [expr {$low_x + (($target_x - $low_x) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      if {$best ne "" && $dy + $step * $site >= $best_cost} break
      foreach x [lsort -unique [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]]] {
        set orients {}
        set row_y $y
        foreach row_width $widths {
          set orient [row_piece $x $row_y $row_width]
          if {$orient eq ""} break
          lappend orients $orient
          incr row_y $row_step
        }
        if {[llength $orients] != [llength $widths]} continue
        if {[overlaps $x $y [expr {$x + $width}] [expr {$y + $height}] $near]} continue
        set best [list $x $y $orients]
        set best_cost [expr {$dy + abs($x - $target_x)}]
        break
      }
      if {$best ne "" && [lindex $best 1] == $y} break
    }
  }
  return $best
}

# lay a list of instances out in stacked rows from a free place, and hold them there
proc put_rows {place row_lists} {
  global taken row_step
  lassign $place x y orients
  set top $y
  foreach insts $row_lists orient $orients {
    set cursor $x
    foreach inst $insts {
      $inst setOrient $orient
      $inst setLocation $cursor $top
      $inst setPlacementStatus FIRM
      incr cursor [[$inst getMaster] getWidth]
    }
    lappend taken [list $x $top $cursor [expr {$top + $row_step}]]
    incr top $row_step
  }
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { error "no master $name" }
  return $found
}

# revision ties
# Each bit's two ties stand side by side in one row, at the free sites nearest the bit's loads, so that moving the
# bit from one tie to the other is a change of a short wire and its vias.
set revision_report {}
for {set k 0} {$k < 8} {incr k} {
  set high [$block findInst "u_registers.u_apb.u_revision.g_bit\[$k\].u_high"]
  set low [$block findInst "u_registers.u_apb.u_revision.g_bit\[$k\].u_low"]
  if {$high eq "NULL" || $low eq "NULL"} { error "revision bit $k lacks a tie cell" }
  set x 0.0
  set y 0.0
  set loads 0
  foreach tie [list $high $low] {
    set net [[$tie getFirstOutput] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $tie} continue
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr loads
    }
  }
  if {$loads == 0} { error "revision bit $k drives nothing" }
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set place [free_place [expr {round($x / $loads)}] [expr {round($y / $loads)}] [list $width] [um 10]]
  if {$place eq ""} { error "no free sites within 10 um of revision bit $k's loads" }
  put_rows $place [list [list $high $low]]
  foreach tie [list $high $low] { $tie setDoNotTouch 1 }
  lappend revision_report [format "revision bit %d at %.3f %.3f, loads %d" $k \
    [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}] $loads]
}

# grid points
# Points stand on a staggered grid whose lines meet the core's edges. With columns a apart and lines b apart, every
# place in the core lies within (a + b) / 2 of a point (Manhattan), and a group lands within spare_tolerance of its
# point. The pitch is the one with the fewest points that keeps both, with spare_settle for legalization, inside
# spare_reach. Points on a macro, its halo or a channel are left out.
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_width [expr {[$core xMax] - $core_x0}]
set core_height [expr {[$core yMax] - $core_y0}]
set radius_limit [expr {$spare_reach - $spare_tolerance - $spare_settle}]
set best_points 0
for {set columns 2} {$columns <= 40} {incr columns} {
  set pitch_x [expr {$core_width / double($dbu) / $columns}]
  set pitch_y [expr {2 * $radius_limit - $pitch_x}]
  if {$pitch_y <= 0} continue
  set lines [expr {int(ceil($core_height / double($dbu) / $pitch_y))}]
  set points [expr {(($lines + 2) / 2) * ($columns / 2 + 1) + (($lines + 1) / 2) * (($columns + 1) / 2)}]
  if {!$best_points || $points < $best_points} {
    set best_points $points
    set grid [list $columns $lines]
  }
}
lassign $grid columns lines
set grid_radius [expr {($core_width / double($columns) + $core_height / double($lines)) / 2.0 / $dbu}]
set targets {}
set dropped 0
for {set j 0} {$j <= $lines} {incr j} {
  for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
    set x [expr {$core_x0 + round($i * $core_width / double($columns))}]
    set y [expr {$core_y0 + round($j * $core_height / double($lines))}]
    if {[overlaps $x $y [expr {$x + 1}] [expr {$y + 1}] $blocked]} {
      incr dropped
      continue
    }
    lappend targets [list grid $x $y]
  }
}

# control registers of the units
# A register of at most spare_control_bits bits (valid flags, counts, pointers, modes) counts as control. Their flops
# are binned on squares of spare_reach, and each bin takes one further group for every spare_control_flops of them,
# rounded, at the flops' centre.
set bins {}
set registers {}
set design_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend design_flops $inst
  set name [string map {\\ ""} [$inst getName]]
  set unit [lindex [split $name .] 0]
  if {$unit ni $spare_units} continue
  regsub {\$.*$} $name "" register
  regsub {\[[0-9]+\]$} $register "" register
  dict lappend registers $register $inst
}
dict for {register flops} $registers {
  if {[llength $flops] > $spare_control_bits} continue
  set unit [lindex [split $register .] 0]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set key [list $unit [expr {($x - $core_x0) / [um $spare_reach]}] [expr {($y - $core_y0) / [um $spare_reach]}]]
    dict lappend bins $key [list $x $y]
  }
}
set control_report {}
dict for {key points} [lsort -stride 2 -index 0 [lsort -stride 2 $bins]] {
  set count [llength $points]
  set groups [expr {($count + $spare_control_flops / 2) / $spare_control_flops}]
  set x [expr {round([tcl::mathop::+ 0 {*}[lmap point $points { lindex $point 0 }]] / double($count))}]
  set y [expr {round([tcl::mathop::+ 0 {*}[lmap point $points { lindex $point 1 }]] / double($count))}]
  lappend control_report [format "control %s bin %d %d: %d flops at %.1f %.1f, %d groups" [lindex $key 0] \
    [lindex $key 1] [lindex $key 2] $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $groups]
  for {set g 0} {$g < $groups} {incr g} { lappend targets [list [lindex $key 0] $x $y] }
}

# core reset for the spare clock gates
# A gate whose enable is tied low leaves its flops unclocked in the functional mode, and check_setup then fails on
# them and on every scan input after them. The enable takes the core reset instead, inverted from its synchronizer's
# second stage by one cell beside it, so that the flops are timed in both modes, load their tied data in a core reset
# and hold it after. In test mode the gates are open by scan_en.
set reset_stage ""
foreach inst [$block getInsts] {
  if {[string match u_core_reset.sync* [$inst getName]]} { set reset_stage $inst }
}
if {$reset_stage eq ""} { error "no second stage of the core reset synchronizer" }
set reset_inverter [odb::dbInst_create $block [master $spare_reset_master] spare_reset]
lassign [$reset_stage getLocation] x y
set place [free_place $x $y [list [[$reset_inverter getMaster] getWidth]] [um 10]]
if {$place eq ""} { error "no free sites within 10 um of [$reset_stage getName]" }
put_rows $place [list [list $reset_inverter]]
[$reset_inverter findITerm A] connect [[$reset_stage findITerm QN] getNet]
# the net's name differs from its driver's, because a Verilog netlist can't give a cell and a net one name
set reset_net [odb::dbNet_create $block spare_core_reset]
[$reset_inverter findITerm Y] connect $reset_net

# clock of each region
# The unit gates (u_encode_gate, u_scatter_gate and the like) sit next to the root of clk. A group belongs to the
# region of the unit whose flops are most numerous within spare_reach of it, and each region has one spare clock
# gate behind that unit's gate, so that the spare gate and the wire to it are still while the unit is idle. A group
# with no unit's flop near it joins the unit of the nearest one.
set clock_net [[$block findBTerm clk] getNet]

proc unit_gate {flop} {
  global clock_net
  set net [[$flop findITerm CLK] getNet]
  set gate ""
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {$net eq $clock_net} { return $gate }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {[regexp {^u_[a-z]+_gate\.u_icg$} [$driver getName]]} { set gate $driver }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set gated_flops {}
foreach inst $design_flops {
  set gate [unit_gate $inst]
  if {$gate eq ""} continue
  lassign [$inst getLocation] x y
  lappend gated_flops [list $x $y $gate]
}

proc group_region {x y} {
  global gated_flops spare_reach
  set counts {}
  set reach [um $spare_reach]
  foreach flop $gated_flops {
    lassign $flop flop_x flop_y gate
    if {abs($flop_x - $x) + abs($flop_y - $y) <= $reach} { dict incr counts $gate }
  }
  if {![dict size $counts]} {
    set nearest ""
    foreach flop $gated_flops {
      lassign $flop flop_x flop_y gate
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $gate] }
    }
    return [[lindex $nearest 1] getName]
  }
  return [[lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0] getName]
}

# groups
# Each group holds the gates of spare_gates with their inputs on its low tie, a high tie for a gate input that a fix
# must hold at 1, and spare_flops scan flops with data on the low tie and scan enable on scan_en. Outputs stay open.
# Flops are left free of do-not-touch, which would stop the clock tree builder and the chains' stitching (ODB-0370).
proc spare_inst {group kind index master_name} {
  global block
  set name [format "spare_g%02d_%s" $group $kind]
  if {$index ne ""} { append name _$index }
  odb::dbInst_create $block [master $master_name] $name
}

set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(STAGE_OUT).txt w]
set group 0
set spare_area 0
set group_boxes {}
set regions {}

proc place_group {source target_x target_y reach} {
  global block dbu report group spare_area group_boxes regions spare_gates spare_flops spare_flop_master
  global spare_tie_low spare_tie_high scan_enable
  set gates {}
  dict for {kind entry} $spare_gates {
    lassign $entry master_name count
    for {set i 0} {$i < $count} {incr i} { lappend gates [spare_inst $group $kind $i $master_name] }
  }
  set flops {}
  for {set i 0} {$i < $spare_flops} {incr i} { lappend flops [spare_inst $group sdfh $i $spare_flop_master] }
  set low_tie [spare_inst $group tielo 0 $spare_tie_low]
  set high_tie [spare_inst $group tiehi 0 $spare_tie_high]

  set lower [concat $flops [list $high_tie] [lrange $gates 0 1]]
  set upper [concat [list $low_tie] [lrange $gates 2 end]]
  set widths {}
  foreach insts [list $lower $upper] {
    lappend widths [tcl::mathop::+ {*}[lmap inst $insts { [$inst getMaster] getWidth }]]
  }
  set place [free_place [expr {$target_x - [lindex $widths 1] / 2}] $target_y $widths $reach]
  if {$place eq ""} {
    foreach inst [concat $lower $upper] { odb::dbInst_destroy $inst }
    puts $report [format "skipped %s point %.1f %.1f: no free place within %.1f um" $source \
      [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] [expr {$reach / double($dbu)}]]
    return 0
  }
  put_rows $place [list $lower $upper]

  set prefix [format "spare_g%02d" $group]
  set input_net [odb::dbNet_create $block ${prefix}_tie]
  [$low_tie findITerm L] connect $input_net
  foreach gate $gates {
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $input_net }
    }
    $gate setDoNotTouch 1
  }
  $low_tie setDoNotTouch 1
  $high_tie setDoNotTouch 1
  foreach flop $flops {
    [$flop findITerm D] connect $input_net
    [$flop findITerm SE] connect $scan_enable
  }

  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst [concat $lower $upper] {
    lassign [$inst getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  lappend group_boxes [list $x0 $y0 $x1 $y1]
  set region [group_region [lindex $place 0] [lindex $place 1]]
  dict lappend regions $region {*}$flops

  set area 0
  set masters {}
  foreach inst [concat $lower $upper] {
    set cell [$inst getMaster]
    set area [expr {$area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
    dict incr masters [$cell getName]
  }
  set spare_area [expr {$spare_area + $area}]
  puts $report [format "%s %s at %.3f %.3f for %.1f %.1f, region %s, %.3f um2: %s" $prefix $source \
    [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}] \
    [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] $region $area \
    [join [lmap {name count} $masters { list $count $name }] ", "]]
  incr group
  return 1
}

proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}

foreach target $targets {
  lassign $target source target_x target_y
  place_group $source $target_x $target_y [um $spare_tolerance]
}

# flops out of reach
# Dropped points leave holes in the grid. The flop furthest from every group gets a group at the centre of the
# uncovered flops within half the reach of it, until every flop lies within spare_reach less spare_settle.
# Global placement leaves some flops over a macro, so a flop inside a closed box counts at its nearest edge, where
# legalization will put it.
proc legal_place {x y} {
  global blocked
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] move x y
  }
  # next to a stacked macro or a channel that edge lies in another box, so the point steps out from there
  for {set step 0} {$step <= 800 && [inside_blocked $x $y]} {incr step} {
    set distance [expr {$step * [um 0.054]}]
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
      set next_x [expr {$x + $dx * $distance}]
      set next_y [expr {$y + $dy * $distance}]
      if {![inside_blocked $next_x $next_y]} {
        set x $next_x
        set y $next_y
        break
      }
    }
  }
  list $x $y
}

proc inside_blocked {x y} {
  global blocked
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

set flop_places {}
foreach inst $design_flops {
  lassign [legal_place {*}[$inst getLocation]] x y
  set distance 1e12
  foreach box $group_boxes { set distance [expr {min($distance, [box_distance $x $y $box])}] }
  lappend flop_places [list $x $y $distance [$inst getName]]
}
set limit [um [expr {$spare_reach - $spare_settle}]]
for {set fill 0} {$fill < 100} {incr fill} {
  set worst [lindex [lsort -real -index 2 -decreasing $flop_places] 0]
  lassign $worst worst_x worst_y worst_distance
  if {$worst_distance <= $limit} break
  set x 0.0
  set y 0.0
  set count 0
  foreach flop $flop_places {
    lassign $flop flop_x flop_y distance
    if {$distance > $limit && abs($flop_x - $worst_x) + abs($flop_y - $worst_y) <= $limit / 2} {
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
      incr count
    }
  }
  set target_x [expr {round($x / $count)}]
  set target_y [expr {round($y / $count)}]
  # near a macro or channel the flop itself may have no free place close by, so the search widens
  set placed [place_group fill $target_x $target_y [um $spare_tolerance]]
  foreach reach {2 4 6 8} {
    if {$placed} break
    set placed [place_group fill $worst_x $worst_y [um $reach]]
  }
  if {!$placed} { error [format "no free place for a group within 8 um of flop %s" [lindex $worst 3]] }
  set box [lindex $group_boxes end]
  set flop_places [lmap flop $flop_places {
    lassign $flop x y distance name
    list $x $y [expr {min($distance, [box_distance $x $y $box])}] $name
  }]
}
set worst [lindex [lsort -real -index 2 -decreasing $flop_places] 0]
if {[lindex $worst 2] > $limit} { error "flop [lindex $worst 3] is still out of reach of every group" }

# spare clock gates, one for each region
# Each takes the gated clock of its unit at the centre of its flops, and the tree builder builds the tree behind
# it. That tree switches only in a core reset and in shift, so the cost in function is one clock pin a region.
set region_report {}
dict for {region flops} $regions {
  set gate [$block findInst $region]
  set unit_net [[$gate findITerm GCLK] getNet]
  regexp {^u_([a-z]+)_gate} $region -> unit
  set name spare_${unit}_icg
  set clock_gate [odb::dbInst_create $block [master $spare_clock_gate] $name]
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set x [expr {$x + $flop_x / double([llength $flops])}]
    set y [expr {$y + $flop_y / double([llength $flops])}]
  }
  set place [free_place [expr {round($x)}] [expr {round($y)}] [list [[$clock_gate getMaster] getWidth]] [um 10]]
  if {$place eq ""} { error "no free sites within 10 um of the centre of the spare flops of $region" }
  put_rows $place [list [list $clock_gate]]
  set gated_net [odb::dbNet_create $block [string map {_icg _clock} $name]]
  [$clock_gate findITerm CLK] connect $unit_net
  [$clock_gate findITerm ENA] connect $reset_net
  [$clock_gate findITerm SE] connect $scan_enable
  [$clock_gate findITerm GCLK] connect $gated_net
  foreach flop $flops { [$flop findITerm CLK] connect $gated_net }
  set cell [$clock_gate getMaster]
  set spare_area [expr {$spare_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
  lappend region_report [format "region %s: %s at %.3f %.3f, %d spare flops" $region $name \
    [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}] [llength $flops]]
}

foreach line $region_report { puts $report $line }
foreach line $control_report { puts $report $line }
foreach line $revision_report { puts $report $line }
puts $report [format "grid %d columns %.3f um apart, %d lines %.3f um apart, radius %.3f um, %d points dropped" \
  $columns [expr {$core_width / double($columns) / $dbu}] $lines [expr {$core_height / double($lines) / $dbu}] \
  $grid_radius $dropped]
puts $report [format "worst flop %s at %.3f um from a group" [string map {\\ ""} [lindex $worst 3]] \
  [expr {[lindex $worst 2] / double($dbu)}]]
puts $report [format "groups %d area %.1f um2 budget %.1f um2" $group $spare_area $spare_area_budget]
close $report
if {$spare_area > $spare_area_budget} {
  error [format "spare cells take %.1f um2, over the floorplan's budget of %.1f um2" $spare_area $spare_area_budget]
}

global_connect
save_stage
