source $project_root/flow/compact.tcl
set histogram_edge north
