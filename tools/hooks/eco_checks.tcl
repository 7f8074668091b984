# opens, dead ends and rings by metal alone, and the router's rule check over the whole layout
set wiring_faults [check_wiring -verbose]
puts "wiring faults $wiring_faults"
detailed_route -check_only -output_drc $::env(STAGE_OUT).drc.rpt
if {$wiring_faults > 0} { error "check_wiring found $wiring_faults faults" }
