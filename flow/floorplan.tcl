source [file join [file dirname [info script]] common.tcl]

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(STAGE_OUT).txt w]

# core size
# The outline was frozen at RTL freeze (core_sites by core_rows in the settings). It was sized then to hold the
# synthesized cells grown by the scan flops, the hold buffers expected at the SRAM inputs and the macros, at the
# target utilization; rows come in multiples of eight, so that the core's top edge lies on the M4 track grid
# (0.048 um) and the SRAMs' pins, flush with it, land on tracks. That sizing is still reported, and a netlist that
# would need more area than the frozen core at the target utilization stops the floorplan.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set hold_master [[ord::get_db] findMaster $hold_buffer_master]
set hold_area [expr {$hold_buffer_count * [$hold_master getWidth] * [$hold_master getHeight] / double($dbu * $dbu)}]
set placed_area [expr {$cell_area * (1.0 + $scan_growth) + $hold_area + $spare_area_budget + $macro_area}]
set core_area [expr {$placed_area / $target_utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set sized_rows [expr {int(ceil($core_width / $aspect_ratio / $row_height / 8.0)) * 8}]
set sized_sites [expr {int(ceil($core_width / $site_width))}]
set sites $core_sites
set rows $core_rows
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_growth %.2f" $scan_growth]
puts $report [format "hold_buffers %d area_um2 %.1f" $hold_buffer_count $hold_area]
puts $report [format "spare_area_um2 %.1f" $spare_area_budget]
puts $report [format "macro_area_um2 %.1f macros %d" $macro_area [llength $macros]]
puts $report [format "placed_area_um2 %.1f target_utilization %.2f core_area_um2 %.1f" $placed_area $target_utilization $core_area]
puts $report [format "sized core %d sites x %d rows, frozen core %d sites x %d rows" $sized_sites $sized_rows $sites $rows]
puts $report [format "core %d sites x %d rows = %.3f x %.3f um" $sites $rows [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
# The frozen core is the one outline, so the netlist must fit its area; the sized core above only shows the shape
# that the aspect ratio alone would give, whose rows round up by eight.
set frozen_area [expr {$sites * $site_width * $rows * $row_height}]
puts $report [format "core area needed %.1f um2, frozen core %.1f um2" $core_area $frozen_area]
if {$core_area > $frozen_area} {
  error [format "the netlist needs a core of %.1f um2 at the target utilization, more than the frozen core's %.1f um2" \
    $core_area $frozen_area]
}

set core_right [expr {$core_margin + $sites * $site_width}]
set core_top [expr {$core_margin + $rows * $row_height}]
initialize_floorplan -site $site -core_area [list $core_margin $core_margin $core_right $core_top] \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin_top}]]

# The rails on the core's own bottom and top edges are clipped to half their width, too narrow for a via to the grid,
# so the outermost rows are removed and the rails of the next rows serve as the edges.
set all_rows [$block getRows]
odb::dbRow_destroy [lindex $all_rows 0]
odb::dbRow_destroy [lindex $all_rows end]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_span [expr {$core_right - $core_left}]

# macros
# Every SRAM has all its pins on its west edge (M4). Each pair faces a shared channel: the west one is mirrored (MY) so
# its pins face east, the east one stays R0. The bounds SRAM faces west across its own, widest channel.
proc macros_of {master} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc put_macro {inst x top orient} {
  global dbu
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc master_size {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# A child memory with child_pin_track_layer set is moved east or west, by less than one track, so that the first track
# of that layer inside its pin edge lies child_pin_track_offset (by orientation) from the edge. The register files'
# pins fill every third M4 track at the edge, and the router's vias onto them meet the files' own M4 straps unless
# that track stands where it stood for the two that routed clean (run r62).
proc align_pins {inst} {
  global child_pin_track_layer child_pin_track_offset block dbu
  if {$child_pin_track_layer eq ""} return
  set orient [$inst getOrient]
  set box [$inst getBBox]
  switch $orient {
    R0 { set edge [$box xMin]; set inward 1 }
    MY { set edge [$box xMax]; set inward -1 }
    default { error "[$inst getName] is turned $orient" }
  }
  set wanted [expr {round([dict get $child_pin_track_offset $orient] * $dbu)}]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $child_pin_track_layer]] getGridX]
  set first ""
  foreach track $tracks {
    set depth [expr {($track - $edge) * $inward}]
    if {$depth >= 0 && ($first eq "" || $depth < $first)} { set first $depth }
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + ($first - $wanted) * $inward}] $y
  $inst setPlacementStatus FIRM
}

set histogram [macros_of fakeram7_256x32]
set children [macros_of $child_master]
set bounds [macros_of fakeram7_64x256]
lassign [master_size fakeram7_256x32] histogram_width histogram_height
lassign [master_size $child_master] child_width child_height
lassign [master_size fakeram7_64x256] bounds_width bounds_height

# tree group in the west half, over the tree builder: two columns of child SRAMs around their channel, then the
# bounds channel and SRAM
# With child_columns of 4, the child SRAMs stand in one row as two such pairs, a group gap apart.
set child_pairs [expr {$child_columns / 2}]
set tree_width [expr {$child_pairs * (2 * $child_width + $channel_child) + ($child_pairs - 1) * $macro_group_gap \
  + $channel_bounds + $bounds_width}]
set tree_left [snap [expr {$core_left + $tree_group_left * $core_span}] $site_width]
set tree_right [expr {$tree_left + $tree_width}]
set stack_gap 0.96
set pair_step [expr {2 * $child_width + $channel_child + $macro_group_gap}]
set child_places {}
if {[llength $children] == 4} {
  foreach index {0 1 2 3} {
    if {$child_columns == 4} {
      set left [expr {$tree_left + ($index / 2) * $pair_step}]
      set top $core_top
    } else {
      set left $tree_left
      set top [expr {$index < 2 ? $core_top : $core_top - $child_height - $stack_gap}]
    }
    if {$index % 2} {
      put_macro [lindex $children $index] [expr {$left + $child_width + $channel_child}] $top R0
    } else {
      put_macro [lindex $children $index] $left $top MY
      if {$top == $core_top} { lappend child_places $left $top }
    }
    align_pins [lindex $children $index]
  }
}
if {[llength $bounds] == 1} {
  put_macro [lindex $bounds 0] [snap [expr {$tree_right - $bounds_width}] $site_width] $core_top R0
}

# histogram pair in the east half, over the scatter engine and the histogram logic, which sit between the tree
# builder and the request lanes
set histogram_width_all [expr {2 * $histogram_width + $channel_histogram}]
set histogram_left [expr {$core_left + $histogram_centre * $core_span - $histogram_width_all / 2.0}]
if {[llength $bounds] + [llength $children]} {
  set histogram_left [expr {max($histogram_left, $tree_right + $macro_group_gap)}]
}
set histogram_left [snap $histogram_left $site_width]
# With histogram_edge south, the pair stands on the south edge, its channel opening to the north.
set histogram_right [snap [expr {$histogram_left + $histogram_width + $channel_histogram}] $site_width]
if {[llength $histogram] == 2 && $histogram_edge eq "south"} {
  set histogram_top [expr {$core_bottom + $histogram_height}]
  foreach inst $histogram x [list $histogram_left $histogram_right] orient {MY R0} {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
} elseif {[llength $histogram] == 2} {
  set histogram_top $core_top
  put_macro [lindex $histogram 0] $histogram_left $histogram_top MY
  put_macro [lindex $histogram 1] $histogram_right $histogram_top R0
}
foreach inst $macros {
  if {![$inst isPlaced]} { error "macro [$inst getName] of [[$inst getMaster] getName] has no place in this floorplan" }
  set box [$inst getBBox]
  puts $report [format "macro %s %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# channels
# Soft blockages keep global placement out of the pin channels, so that the hold and repair buffers of the SRAM
# inputs find room there and their wires leave the channel mouths free.
proc channel {left right bottom top} {
  global dbu block
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}
foreach {left top} $child_places {
  set bottom [expr {$child_columns == 4 ? $top - $child_height : $top - 2 * $child_height - $stack_gap}]
  channel [expr {$left + $child_width}] [expr {$left + $child_width + $channel_child}] $bottom $top
}
if {[llength $bounds] == 1} {
  set channel_left [expr {$tree_left + $child_pairs * (2 * $child_width + $channel_child) + ($child_pairs - 1) * $macro_group_gap}]
  channel $channel_left [expr {$channel_left + $channel_bounds}] [expr {$core_top - $bounds_height}] $core_top
}
if {[llength $histogram] == 2} {
  channel [expr {$histogram_left + $histogram_width}] [expr {$histogram_left + $histogram_width + $channel_histogram}] \
    [expr {$histogram_top - $histogram_height}] $histogram_top
}

# rows and taps
# Rows stay a halo away from each macro. Row pieces that would get no tap are dropped by tapcell.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
place_ports

set die [$block getDieArea]
puts $report [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
close $report
save_stage
