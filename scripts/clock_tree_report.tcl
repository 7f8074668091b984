source [file join [file dirname [info script]] read_layout.tcl]

# utilization: cells, taps and macros over the core
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * $cell_area / $core_area}]]

if {!$::clock_tree_built} {
  puts "ERROR no clock tree in $::env(CHECK_DEF): no repeater between the clock ports and the registers"
  exit 1
}

# latency at the register clock pins, flops and SRAMs apart
# Skew is the spread of the late arrivals, so the OCV derate does not count into it.
set failed 0
foreach clock {clk pclk} {
  foreach kind {flop sram} {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set sram [string match fake* [get_property [get_property $pin instance] ref_name]]
      if {$sram != ($kind eq "sram")} continue
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    if {![llength $late]} {
      if {$kind eq "flop"} {
        puts "ERROR no flop on $clock"
        incr failed
      }
      continue
    }
    set late [lsort -real $late]
    set insertion_min [tcl::mathfunc::min {*}$early]
    set insertion_max [lindex $late end]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set skew [expr {$insertion_max - [lindex $late 0]}]
    puts [format "FIGURE clock_%s_%s_insertion_min_ps_%s %.1f" $clock $kind $corner $insertion_min]
    puts [format "FIGURE clock_%s_%s_insertion_mean_ps_%s %.1f" $clock $kind $corner $mean]
    puts [format "FIGURE clock_%s_%s_insertion_max_ps_%s %.1f" $clock $kind $corner $insertion_max]
    if {$kind eq "flop"} {
      puts [format "FIGURE clock_%s_skew_ps_%s %.1f" $clock $corner $skew]
    }
  }
}

report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

if {$failed} { exit 1 }
