source [file join [file dirname [info script]] common.tcl]

open_stage
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# electrical repair, legal places, then setup against ideal clocks
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
run_hook REPAIR_HOOK
repair_timing -setup
detailed_placement
check_placement

# every input, output and endpoint must be timed, the scan inputs too now that the chains are stitched
check_setup -verbose > $::env(STAGE_OUT).setup.txt
if {[file size $::env(STAGE_OUT).setup.txt] > 0} { error "constraints leave paths untimed: $::env(STAGE_OUT).setup.txt" }

save_stage

# reports, functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set report $::env(STAGE_OUT)
report_worst_slack -max -digits 1 > $report.timing.txt
report_tns -digits 1 >> $report.timing.txt
report_worst_slack -min -digits 1 >> $report.timing.txt
report_checks -path_delay max -group_path_count 30 -format end -digits 1 >> $report.timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report.paths.txt
report_design_area > $report.area.txt

# cells by flavour
set counts {R 0 L 0 SL 0}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { dict incr counts $flavour }
  incr total
}
set out [open $report.cells.txt w]
puts $out "cells $total"
dict for {flavour count} $counts {
  puts $out [format "%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $out

# failing paths by register and the routing estimate
run_hook REPORT_HOOK
