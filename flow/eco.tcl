source [file join [file dirname [info script]] common.tcl]

open_clocked_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_extraction_rules_file $platform/rcx_patterns.rules
set report $::env(STAGE_OUT)

# The extraction reaches the timer only through a SPEF, which is written beside the stage and read back.
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc report_stage {file} {
  read_extracted [file rootname $file].spef
  report_scenes $file
  report_check_types -max_slew -max_capacitance -violators >> $file
}

# timing on the extracted routes
report_stage $report.before.txt
report_hold_slacks $report.before.hold_slacks.txt

# port registers that the clock reaches late
# Sign-off holds each register on a port path within 5% of the period of the mean clock arrival at such registers.
# Those more than 4% late are listed before and after repair, in the stage's ports report.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk}} { lappend inputs $port }
  }
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_property $cell is_sequential] && [get_pins -quiet [get_full_name $cell]/CLK] ne ""} {
      lappend registers [get_full_name $cell]
    }
  }
  return [lsort -unique $registers]
}

proc late_port_registers {bound} {
  set arrivals {}
  foreach register [port_registers] {
    set pin [get_pins $register/CLK]
    if {[get_full_name [get_property $pin clocks]] ne "clk"} continue
    dict set arrivals $register [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set late {}
  dict for {register arrival} $arrivals {
    if {$arrival - $mean > $bound} { lappend late $register [expr {$arrival - $mean}] }
  }
  return $late
}

set bound [expr {0.04 * [get_property [get_clocks clk] period]}]
set out [open $report.ports.txt w]
puts $out "late by more than [format %.1f $bound] ps after the mean, before repair"
foreach {register late} [late_port_registers $bound] { puts $out [format "%s %.1f ps late" $register $late] }
close $out

# repairs in both modes, then the touched nets routed again
# Hold repair mends only the ends below the margin. By default it also padded ends that met it narrowly, against
# crosstalk that no sign-off check times (run r42: no end below 7 ps, 818 ends padded with 739 cells).
# Setup and hold are repaired in every scene at once: func (scan_en at 0) and shift (scan_en at 1), at SS and FF.
# Up to run r19 the layout's repairs read only the functional constraints with scan_en left free, so they timed
# scan_en's paths into every scan enable pin at the core period, which no mode has.
global_route -start_incremental
repair_design
report_hold_ends $report.hold_ends.txt $eco_hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

# the test enables' trees
# Both modes hold scan_en and test_mode constant, so no repair above sees a slew on their trees, while sign-off reads
# the slew of every pin (run r44: 10 pins of scan_en's tree at 326.8 ps at SS, over the 320 ps limit, that the
# layout tool read at 20 ps; 347 ps once their case analysis was lifted). The case analysis is lifted for one
# electrical repair and read again after it.
dict for {mode sdc} $modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design
read_constraints
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $report.drc.rpt -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

save_stage
report_stage $report.after.txt
report_hold_slacks $report.after.hold_slacks.txt
set out [open $report.ports.txt a]
puts $out "late by more than [format %.1f $bound] ps after the mean, after repair"
foreach {register late} [late_port_registers $bound] { puts $out [format "%s %.1f ps late" $register $late] }
close $out
