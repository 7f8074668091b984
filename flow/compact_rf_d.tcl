source $project_root/flow/compact_rf.tcl
set histogram_centre 0.81
