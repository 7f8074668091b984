source $project_root/flow/compact_rf.tcl
set channel_child 10.8
