# reads CHECK_DEF at CHECK_CORNER (SS, TT or FF; SS by default) for the timing checks, with the functional SDC
# unless CHECK_SDC names another
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set project_root [file normalize [file join [file dirname [info script]] ..]]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
if {$corner ni {SS TT FF}} { error "unknown corner $corner" }

# libraries of the corner
# The SRAMs have one view, which serves every corner.
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# clock tree
# Repeaters between a clock port and the registers, through the clock gates, show that a tree was built.
proc clock_repeaters {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} continue
    if {![string match ICG* $master]} { incr count }
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL"} { incr count [clock_repeaters $output] }
  }
  return $count
}

set tree_repeaters 0
foreach port {clk pclk} {
  incr tree_repeaters [clock_repeaters [[$block findBTerm $port] getNet]]
}
set ::clock_tree_built [expr {$tree_repeaters > 0}]
puts "corner $corner, clock tree repeaters $tree_repeaters"

set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$project_root/constraints/kookaburra_func.sdc"}]
read_sdc $sdc
puts [format "note: clk period %.0f ps" [get_property [get_clocks clk] period]]

# parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "note: parasitics $parasitics, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
