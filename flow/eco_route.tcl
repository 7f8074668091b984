source [file join [file dirname [info script]] common.tcl]

read_lefs
read_def $::env(STAGE_IN).def
set block [ord::get_db_block]

set changed {}
set in [open $::env(STAGE_IN).nets]
foreach line [split [string trim [read $in]] \n] { dict set changed [lindex [split $line " "] 0] 1 }
close $in

# held nets
# On a routed database the router moves neighbours and clock trunks even when their wires are FIXED or dont_touch.
# Every net but the changed ones is therefore made special, with its shapes as special wires, which the router takes
# as they stand. Only the changed nets' wiring leaves this session.
proc hold_net {net} {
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
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  hold_net $net
  incr held
}
puts "held nets $held, changed nets [dict size $changed]"

set_routing_layers -signal $eco_signal_layers
global_route
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

write_def $::env(STAGE_OUT).def
