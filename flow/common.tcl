source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

# libraries of each corner, by file, for the timing scenes
set ::corner_libraries {}

proc read_corner {corner} {
  global platform vt_tags macro_masters
  set kit_corner [string toupper $corner]
  foreach tag $vt_tags {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
      set name [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${kit_corner}_nldm_*.lib*]] 0]
      read_liberty $name
      dict lappend ::corner_libraries $corner $name
    }
  }
  # The SRAMs have a typical view only, which serves every corner.
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
    dict lappend ::corner_libraries $corner $platform/lib/NLDM/$macro.lib
  }
}

# the slow corner, for the steps before the clock tree
proc read_libraries {} {
  read_corner ss
}

# slow and fast corners, for the steps from the clock tree on
proc read_corner_libraries {} {
  read_corner ss
  read_corner ff
}

proc read_lefs {} {
  global platform vt_tags macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# both modes that sign-off times, each at every corner read
# Each stage that times or repairs sees the functional mode (scan_en and test_mode at 0) and the shift mode
# (scan_en and test_mode at 1), one scene for each mode and corner, as sign-off has them.
set modes [list func $sdc_func shift $project_root/constraints/kookaburra_shift.sdc]

proc read_constraints {} {
  global modes platform implementation_period
  # The constraints take the core period from CORE_PERIOD. A stage always runs at the layout's own period; a report
  # session of the views may ask for another by SESSION_PERIOD.
  set ::env(CORE_PERIOD) [expr {[info exists ::env(SESSION_PERIOD)] ? $::env(SESSION_PERIOD) : $implementation_period}]
  set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
  set defined [lmap scene [sta::scenes] { $scene name }]
  dict for {mode sdc} $modes {
    set_mode $mode
    dict for {corner libraries} $::corner_libraries {
      if {"${mode}_$corner" ni $defined} { define_scene ${mode}_$corner -mode $mode -liberty $libraries }
    }
  }
  dict for {mode sdc} $modes {
    read_sdc -mode $mode $sdc
  }
  set_scene [lindex [scene_names] 0]
  source $platform/setRC.tcl
}

proc scene_names {} {
  global modes
  set names {}
  dict for {mode sdc} $modes {
    foreach corner [dict keys $::corner_libraries] { lappend names ${mode}_$corner }
  }
  return $names
}

# worst setup and hold slack and the failing ends of each scene
proc report_scenes {file} {
  set out [open $file w]
  foreach scene [scene_names] {
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      puts $out "$scene $kind $slack"
    }
  }
  close $out
  foreach scene [scene_names] {
    report_checks -scenes $scene -path_delay max -group_path_count 20 -format end -digits 1 >> $file
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format end -digits 1 >> $file
  }
}

# every end below a hold margin, in each scene, with both clock paths
# Written ahead of each hold repair, so that the repair's cells can be traced to the cause of each miss.
proc report_hold_ends {file margin} {
  close [open $file w]
  foreach scene [scene_names] {
    report_checks -scenes $scene -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin \
      -format full_clock_expanded -digits 1 >> $file
  }
}

# hold slack of every end within 100 ps, at the fast corner, one line each, to compare with sign-off end by end
proc report_hold_slacks {file} {
  close [open $file w]
  foreach scene [scene_names] {
    if {![string match *_ff $scene]} continue
    report_checks -scenes $scene -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 100 \
      -format end -digits 1 >> $file
  }
}

proc open_stage {} {
  read_libraries
  read_db $::env(STAGE_IN).odb
  read_constraints
}

# a stage behind the clock tree, timed at both corners with propagated clocks
proc open_clocked_stage {} {
  read_corner_libraries
  read_db $::env(STAGE_IN).odb
  set ::env(CLOCK_TREE_BUILT) 1
  read_constraints
}

# rr_* on the west edge, the request lanes on the east, all else on the south
proc place_ports {} {
  global west_ports east_ports macro_halo pin_layer_horizontal pin_layer_vertical pin_positions
  if {[info exists pin_positions]} {
    source $pin_positions
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set west {}
  set east {}
  set south {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set side south
    foreach pattern $west_ports { if {[string match $pattern $name]} { set side west } }
    foreach pattern $east_ports { if {[string match $pattern $name]} { set side east } }
    lappend $side $name
  }
  if {[llength $west]} { set_io_pin_constraint -pin_names $west -region left:* }
  if {[llength $east]} { set_io_pin_constraint -pin_names $east -region right:* }
  if {[llength $south]} { set_io_pin_constraint -pin_names $south -region bottom:* }

  # an SRAM near a side edge blocks M4 there, so that stretch of the edge takes no pins
  set core [$block getCoreArea]
  set exclude {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set high [expr {[$box yMax] / double($dbu) + $macro_halo}]
    if {[$box xMax] > [$core xMax] - 15 * $dbu} { lappend exclude -exclude [format "right:%.3f-%.3f" $low $high] }
    if {[$box xMin] < [$core xMin] + 15 * $dbu} { lappend exclude -exclude [format "left:%.3f-%.3f" $low $high] }
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 {*}$exclude
}

# hooks name commands of the layout tool itself, which stay with the tool's files
proc run_hook {variable} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    uplevel #0 [list source $::env($variable)]
  }
}

proc save_stage {} {
  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}

# every switching port meets a buffer, clocks aside
proc check_port_buffers {} {
  set unbuffered {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {clk pclk}} continue
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend unbuffered [$port getName] }
    }
  }
  if {$unbuffered ne ""} { error "ports without a buffer: [lsort -unique $unbuffered]" }
}

# clock of each scan flop
# The clock pin is traced up through buffers, inverters and clock gates to a port.
proc clock_source {net} {
  global source_of
  set key [$net getName]
  if {[info exists source_of($key)]} { return $source_of($key) }
  set found ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set found [$bterm getName] }
  }
  if {$found eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set found [clock_source [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set found [clock_source [[$driver getFirstInput] getNet]]
      }
    }
  }
  set source_of($key) $found
  return $found
}

# synchronizer first stages
# A flop whose data cone reaches a register of the other clock or an asynchronous reset port within three gates is
# taken as the first stage of a synchronizer, and a chain must not end on it. The depth stays short because the
# test-mode reset bypass reaches every flop through its buffer tree.
proc first_stage {inst clock} {
  global asynchronous_ports
  set seen {}
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $asynchronous_ports} { return 1 }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match SDFH* [[$driver getMaster] getName]]} {
          if {[clock_source [[$driver findITerm CLK] getNet]] ne $clock} { return 1 }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# synchronizers
# Each synchronizer is found from the netlist: a first stage as above, and the flop of the same clock whose D it
# drives through inverters or buffers alone. Returns a list of {first second} instance pairs.
proc synchronizer_pairs {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![first_stage $inst $clock]} continue
    set seconds {}
    set frontier [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D" &&
              [clock_source [[$load findITerm CLK] getNet]] eq $clock} {
            lappend seconds $load
          } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend next [[$load getFirstOutput] getNet]
          }
        }
      }
      set frontier $next
    }
    if {[llength $seconds] == 1} { lappend pairs [list $inst [lindex $seconds 0]] }
  }
  return $pairs
}

# distance between the centres of two instances, in um
proc instance_distance {a b} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  expr {(abs([$box_a xCenter] - [$box_b xCenter]) + abs([$box_a yCenter] - [$box_b yCenter])) / double($dbu)}
}

# A chain ends neither on a synchronizer's first stage nor on a spare flop. Returns the chain with its last flop
# swapped for the nearest one before it that may end it.
proc chain_end {chain clock} {
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && ([first_stage [lindex $chain $end] $clock] || [string match spare_* [[lindex $chain $end] getName]])} {
    incr end -1
  }
  if {$end != [llength $chain] - 1} {
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
  }
  return $chain
}

# Synchronizer stages are placed as dont_touch pairs, so a scan input that reached one directly would get no port
# buffer. A chain that would start on a stage starts on the next other flop instead.
proc chain_start {chain stages} {
  set start 0
  while {$start < [llength $chain] - 1 && [[lindex $chain $start] getName] in $stages} {
    incr start
  }
  if {$start} {
    set chain [concat [list [lindex $chain $start]] [lreplace $chain $start $start]]
  }
  return $chain
}

proc report_synchronizers {pairs file} {
  set out [open $file w]
  foreach pair $pairs {
    lassign $pair first second
    puts $out [format "%s %s %.2f um" [$first getName] [$second getName] [instance_distance $first $second]]
  }
  close $out
}
