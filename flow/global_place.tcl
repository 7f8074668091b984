source [file join [file dirname [info script]] common.tcl]

open_stage
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# pins follow a first placement of the cells
global_placement -skip_io -density $place_density -random_seed $place_seed
place_ports

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage
