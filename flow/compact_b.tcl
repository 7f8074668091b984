source $project_root/flow/compact.tcl
set histogram_edge north
set child_columns 4
set tree_group_left 0.01
