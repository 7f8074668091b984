source [file join [file dirname [info script]] common.tcl]

read_lefs
read_def $::env(STAGE_IN).def
set block [ord::get_db_block]

set tech [[ord::get_db] getTech]
set changed {}
set branches {}
set in [open $::env(STAGE_IN).nets]
foreach line [split [string trim [read $in]] \n] {
  set words [split $line " "]
  dict set changed [lindex $words 0] 1
  if {[lindex $words 2] eq "branch"} { dict set branches [lindex $words 0] [lrange $words 3 end] }
}
close $in

# held nets
# On a routed database the router moves neighbours and clock trunks even when their wires are FIXED or dont_touch.
# Every net but the changed ones is therefore made special, with its shapes as special wires, which the router takes
# as they stand. Only the changed nets' wiring leaves this session.
proc hold_net {net {skip {}} {ends {}}} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } elseif {[list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ne $skip} {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    foreach end $ends { odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer [lindex $skip 0]] {*}$end NONE }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# branches
# A net that only gains pins keeps its wiring, so the new pins go to a temporary net whose other end is a block pin
# drawn on one of the net's own wire pieces on the routing layers, the one nearest to them that no other piece
# touches in its middle. The pin stops six spacings short of the piece's ends, and the ends stay held four spacings
# away from it, beyond the reach of the end-of-line rules. The branch's wiring joins the net's own in the splice.
proc anchor {net pins} {
  global tech eco_signal_layers
  lassign [split $eco_signal_layers -] low high
  set lowest [[$tech findLayer $low] getRoutingLevel]
  set highest [[$tech findLayer $high] getRoutingLevel]
  set x 0
  set y 0
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + [$box xCenter] / double([llength $pins])}]
    set y [expr {$y + [$box yCenter] / double([llength $pins])}]
  }

  # every metal piece of the net, vias' layers included, and the candidates on the routing layers
  set pieces {}
  set candidates {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      foreach box [$via getBoxes] {
        lappend pieces [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
      continue
    }
    set layer [$shape getTechLayer]
    set piece [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    lappend pieces $piece
    if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
    set gap [expr {6 * [$layer getSpacing]}]
    if {[$shape getDX] > [$shape getDY]} {
      set pin [list [expr {[$shape xMin] + $gap}] [$shape yMin] [expr {[$shape xMax] - $gap}] [$shape yMax]]
    } else {
      set pin [list [$shape xMin] [expr {[$shape yMin] + $gap}] [$shape xMax] [expr {[$shape yMax] - $gap}]]
    }
    lassign $pin x1 y1 x2 y2
    if {$x2 - $x1 < [$layer getWidth] || $y2 - $y1 < [$layer getWidth]} continue
    lappend candidates [list [expr {abs(($x1 + $x2) / 2.0 - $x) + abs(($y1 + $y2) / 2.0 - $y)}] $piece $pin]
  }

  # the nearest whose pin touches no other piece of the net on its layer
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance piece pin
    lassign $pin x1 y1 x2 y2
    set clear 1
    foreach other $pieces {
      lassign $other layer a b c d
      if {$other eq $piece || $layer ne [lindex $piece 0]} continue
      if {$a <= $x2 && $c >= $x1 && $b <= $y2 && $d >= $y1} { set clear 0 }
    }
    if {$clear} { return [list $piece $pin] }
  }
  return {}
}

set out [open $::env(STAGE_OUT).branches w]
set index 0
set temporary {}
dict for {name pins} $branches {
  set net [$block findNet $name]
  set iterms {}
  foreach {inst_name pin_name} $pins { lappend iterms [[$block findInst $inst_name] findITerm $pin_name] }
  lassign [anchor $net $iterms] piece pin
  if {$piece eq ""} { error "$name has no wire piece on $eco_signal_layers for a branch" }
  # the piece's ends, under the vias that land on them
  lassign $piece layer_name a b c d
  lassign $pin x1 y1 x2 y2
  set clearance [expr {4 * [[$tech findLayer $layer_name] getSpacing]}]
  if {$c - $a > $d - $b} {
    set ends [list [list $a $b [expr {$x1 - $clearance}] $d] [list [expr {$x2 + $clearance}] $b $c $d]]
  } else {
    set ends [list [list $a $b $c [expr {$y1 - $clearance}]] [list $a [expr {$y2 + $clearance}] $c $d]]
  }
  set branch [odb::dbNet_create $block eco_branch_$index]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch eco_branch_$index]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer [lindex $piece 0]] {*}$pin
  $bpin setPlacementStatus FIRM
  hold_net $net $piece $ends
  dict set temporary eco_branch_$index 1
  puts $out "$name eco_branch_$index [join $piece " "]"
  incr index
}
close $out

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [dict exists $temporary [$net getName]]} continue
  hold_net $net
  incr held
}
puts "held nets $held, changed nets [dict size $changed]"

set_routing_layers -signal $eco_signal_layers
global_route
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

write_def $::env(STAGE_OUT).def
