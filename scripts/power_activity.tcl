# sta scripts/power_activity.tcl, with POWER_NETLIST, POWER_ACTIVITY, POWER_SCOPE, POWER_REPORT and POWER_SPEF
# (optional) in the environment
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set project_root [file normalize [file join [file dirname [info script]] ..]]

# typical corner, 0.70 V and 25 C
# The SRAMs ship a typical view only, which is the one read here too. Their power is reported apart.
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $::env(POWER_NETLIST)
link_design kookaburra
read_sdc $project_root/constraints/kookaburra_func.sdc

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "parasitics $::env(POWER_SPEF)"
} else {
  puts "parasitics none"
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

report_power
report_power -format json > $::env(POWER_REPORT)

# each instance apart, for the breakdown by unit and clock tree level
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  report_power -instances [get_cells *] -digits 6 -format json > $::env(POWER_INSTANCES)
}
