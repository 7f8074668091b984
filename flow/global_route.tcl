source [file join [file dirname [info script]] common.tcl]

open_clocked_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# first route, then repair against the routed estimates
# Hold repair mends only the ends below the margin. By default each cell it put on a shared net moved the net's
# other ends, which it then padded as well (run r41: 255 ends short by at most 8 ps took 1,221 cells and 283 resized
# cells at this stage, against 245 and 9 with only the missed ends mended). What stays under the margin is the
# routing ECO's to mend on extracted wires.
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt
estimate_parasitics -global_routing

# port budgets on the routed estimates
# The constraints are read with the database, before any wire has parasitics, and the port budgets count from the
# register nearest the mean clock arrival at that point. Global route's wires slowed the compact derivative's tree by
# 21 ps and left that register 9.8 ps before the mean, so this stage mended the west inputs against a budget 10 ps
# short, and sign-off found their hold 14 ps above the base's (run r61). With route_port_budgets the constraints are
# read again here, as the tree stage does after the tree.
if {$route_port_budgets} {
  read_constraints
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -global_routing
}
run_hook REPAIR_HOOK
repair_design
report_hold_ends $::env(STAGE_OUT).hold_ends.txt $hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

# the repaired cells take legal places and their nets new routes
detailed_placement
check_placement
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt
estimate_parasitics -global_routing

save_stage

# reports, each mode and corner
estimate_parasitics -global_routing
set report $::env(STAGE_OUT)
report_hold_slacks $report.hold_slacks.txt
report_scenes $report.timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report.paths.txt
report_design_area > $report.area.txt
run_hook REPORT_HOOK
