source [file join [file dirname [info script]] common.tcl]

open_clocked_stage
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

save_stage
