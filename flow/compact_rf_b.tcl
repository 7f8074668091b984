source $project_root/flow/compact_rf.tcl
set tree_group_left 0.0
