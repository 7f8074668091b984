source [file join [file dirname [info script]] common.tcl]

open_clocked_stage
set block [ord::get_db_block]
set report $::env(TIMING_REPORT)

# EXTRACT_OPTIONS lets the patched layout, whose changed nets have no wires yet, be extracted past its opens.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}[expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : ""}]
write_spef [file rootname $report].spef
read_spef [file rootname $report].spef
report_scenes $report

# worst setup and hold through each load of a changed net
set out [open $report a]
puts $out "\npatched paths"
set in [open $::env(ECO_NETS)]
foreach line [split [string trim [read $in]] \n] {
  set net [$block findNet [lindex [split $line " "] 0]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach scene [scene_names] {
      set slacks {}
      foreach delay {max min} {
        set path [lindex [find_timing_paths -through $pin -scenes $scene -path_delay $delay -sort_by_slack] 0]
        lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      }
      puts $out [format "%s %s %s setup %s hold %s" [$net getName] [get_full_name $pin] $scene {*}$slacks]
    }
  }
}
close $in
close $out
