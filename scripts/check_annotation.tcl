# unannotated drivers, one a line with the net, its loads and whether it has a wire, for check_annotation.py
proc write_annotation_list {file} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set block [ord::get_db_block]
  set out [open $file w]
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> count]} {
      puts $line
      puts $out "unannotated $count"
      set section driver
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
      puts $line
      puts $out "partial $count"
      set section partial
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
      set name [string map {\\ {}} $name]
      if {[string first / $name] >= 0} {
        set term [$block findITerm $name]
        set master [expr {$term eq "NULL" ? "" : [[[$term getInst] getMaster] getName]}]
      } else {
        set term [$block findBTerm $name]
        set master port
      }
      if {$term eq "NULL"} { error "no pin $name in the layout" }
      set net [$term getNet]
      if {$net eq "NULL"} {
        puts $out "$section $name $master - 0 0"
        continue
      }

      # loads are input pins and output ports
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { incr loads }
      }
      puts $out "$section $name $master [$net getName] $loads [expr {[$net getWire] ne "NULL"}]"
    }
  }
  close $out
}

# a layout and its parasitics read on their own, as the timing checks read them
if {[info exists ::env(ANNOTATION_LIST)]} {
  source [file join [file dirname [info script]] read_layout.tcl]
  write_annotation_list $::env(ANNOTATION_LIST)
}
