source [file join [file dirname [info script]] common.tcl]

open_clocked_stage
set block [ord::get_db_block]

# fillers, and every new cell on the supplies
filler_placement $filler_cells
global_connect
check_placement
check_port_buffers

save_stage

# stage to stage distance of every synchronizer, for the run's record
report_synchronizers [synchronizer_pairs] $::env(STAGE_OUT).synchronizers.txt

# worst setup and hold of every scene, on parasitics extracted after the fillers
# The extraction reaches the timer only through a SPEF, which is read back and removed, since the views write their own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUT).timing.spef
read_spef $::env(STAGE_OUT).timing.spef
file delete $::env(STAGE_OUT).timing.spef
report_scenes $::env(STAGE_OUT).timing.txt
