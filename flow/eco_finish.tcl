source [file join [file dirname [info script]] common.tcl]

# The changed nets' wiring goes into the patched database, not into one read from the spliced DEF, because the
# abstract of a database read from DEF gains the supply pins that release 1.1's abstract lacks.
read_db $::env(STAGE_IN).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# wiring lines of scripts/eco_splice.py
set encoder [odb::dbWireEncoder]
set open 0
set in [open $::env(ECO_WIRING)]
foreach line [split [string trim [read $in]] \n] {
  set words [lrange $line 1 end]
  switch [lindex $line 0] {
    net {
      if {$open} { $encoder end }
      set open 0
      set net [$block findNet [lindex $words 0]]
      if {$net eq "NULL"} { error "[lindex $words 0] is no net of the patched layout" }
      # a net with a branch keeps its wiring, which comes back with the branch
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    path {
      if {!$open} {
        $encoder begin [odb::dbWire_create $net]
        set open 1
      }
      $encoder newPath [$tech findLayer [lindex $words 0]] ROUTED
    }
    point { $encoder addPoint {*}$words }
    via { $encoder addTechVia [$tech findVia [lindex $words 0]] }
    rect { $encoder addRect {*}$words }
    default { error "unknown wiring line: $line" }
  }
}
if {$open} { $encoder end }
close $in

run_hook CHECK_HOOK
save_stage
