source [file join [file dirname [info script]] common.tcl]

# logical netlist and placement parasitics of a stage, for the power check before routing
open_clocked_stage
set block [ord::get_db_block]

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set types [lmap term [[[ord::get_db] findMaster $master] getMTerms] { $term getSigType }]
  if {"SIGNAL" ni $types && "CLOCK" ni $types} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(STAGE_OUT).v

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement -spef_file $::env(STAGE_OUT).spef
