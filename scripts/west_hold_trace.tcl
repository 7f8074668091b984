# west inputs as a stage's hold repair finds them
# The stage script TRACE_STAGE runs from its saved input (STAGE_IN) into a scratch prefix (STAGE_OUT), exactly as the
# flow runs it, until it calls the hold repair. There every west input's paths to its registers are written to
# TRACE_OUT, and the session stops without repairing or saving anything.
foreach name {TRACE_STAGE TRACE_OUT STAGE_IN STAGE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
if {![file exists $::env(STAGE_IN).odb]} { error "no database $::env(STAGE_IN).odb" }
set trace_threads [expr {[info exists ::env(TRACE_THREADS)] ? $::env(TRACE_THREADS) : 4}]

# thread count
# The stage asks for the flow's count, and the session takes no more than its own share.
rename set_thread_count stage_set_thread_count
proc set_thread_count {count} {
  stage_set_thread_count [expr {min($count, $::trace_threads)}]
}

# ps from the timer's own unit
proc ui_time {value} {
  sta::time_sta_ui $value
}

proc hold_cell {name} {
  regexp {^(west_hold|hold)} $name
}

# one line for each input, register and fast-corner scene
# The input's arrival is the reference register's early clock, as its budget has it, plus the driving cell. The
# fanout arrival is taken after the chain of buffers behind the port (its buffer, the west cells and any earlier
# repair's cells), so that the delay splits into that chain and the wire and logic up to the register.
proc trace_west_inputs {file} {
  global west_ports
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set scenes [lsearch -all -inline [scene_names] *_ff]
  if {![llength $scenes]} { error "no fast-corner scene among [scene_names]" }
  set out [open $file.new w]
  puts $out [join {port scene port_x port_y register register_x register_y input_arrival chain_arrival data_arrival
    clock_arrival hold_time pessimism slack chain_cells earlier_cells} \t]
  set inputs 0
  set lines 0
  set registers {}
  foreach port [get_ports $west_ports] {
    if {[get_property $port direction] ne "input"} continue
    incr inputs
    set port_name [get_full_name $port]
    set box [[$block findBTerm $port_name] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set ends [get_fanout -from $port -endpoints_only -trace_arcs enabled]
    if {![llength $ends]} { error "$port_name reaches no register" }
    foreach end $ends {
      set cell [get_cells -of_objects $end]
      dict set registers [get_full_name $cell] 1
      set inst [sta::sta_to_db_inst $cell]
      lassign [$inst getLocation] x y
      foreach scene $scenes {
        set path [lindex [find_timing_paths -from $port -to $end -path_delay min -scenes $scene] 0]
        if {$path eq ""} continue
        set points [get_property $path points]
        set input_arrival [get_property [lindex $points 0] arrival]
        set chain_arrival $input_arrival
        set chain_cells 0
        set earlier_cells 0
        foreach point [lrange $points 1 end] {
          set pin [get_property $point pin]
          set point_cell [get_cells -of_objects $pin]
          if {![string match BUF* [get_property [get_lib_cells -of_objects $point_cell] name]]} break
          if {[get_property $pin direction] eq "output"} {
            set chain_arrival [get_property $point arrival]
            incr chain_cells
            if {[hold_cell [get_full_name $point_cell]]} { incr earlier_cells }
          }
        }
        puts $out [join [list $port_name $scene [format %.3f $port_x] [format %.3f $port_y] [get_full_name $cell] \
          [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] [format %.2f $input_arrival] \
          [format %.2f $chain_arrival] [format %.2f [get_property [lindex $points end] arrival]] \
          [format %.2f [ui_time [$path target_clk_arrival]]] [format %.2f [ui_time [$path margin]]] \
          [format %.2f [ui_time [$path check_crpr]]] [format %.2f [get_property $path slack]] $chain_cells \
          $earlier_cells] \t]
        incr lines
      }
    }
  }
  close $out
  if {!$inputs || !$lines} { error "no west input paths: $inputs inputs, $lines lines" }
  file rename -force $file.new $file
  puts "west inputs $inputs, lines $lines, written to $file"
  return $registers
}

# late arrival of the rising clock at a pin in one scene
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "no clk arrival at [get_full_name $pin]" }
  return $late
}

# the clock path of the worst west register in each fast-corner scene, one line for each driver on it
proc trace_west_clock {file} {
  global west_ports
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set out [open $file.new w]
  puts $out [join {scene register pin net length wire_capacitance arrival} \t]
  foreach scene [lsearch -all -inline [scene_names] *_ff] {
    set path [lindex [find_timing_paths -from [get_ports $west_ports] -path_delay min -scenes $scene -sort_by_slack \
      -group_path_count 1] 0]
    if {$path eq ""} { error "no west input path in $scene" }
    set register [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    foreach pin [lreverse [[$path target_clk_path] pins]] {
      set name [get_full_name $pin]
      if {[get_property $pin is_port]} {
        set net [[$block findBTerm $name] getNet]
      } elseif {[get_property $pin direction] eq "output"} {
        set net [[sta::sta_to_db_pin $pin] getNet]
      } else {
        continue
      }
      set box [$net getTermBBox]
      set length [expr {([$box dx] + [$box dy]) / $dbu}]
      with_output_to_variable text { report_net -digits 3 [$net getName] }
      if {![regexp {Wire capacitance: ([-0-9.]+)} $text -> wire]} { error "no wire capacitance of [$net getName]" }
      puts $out [join [list $scene $register $name [$net getName] [format %.1f $length] $wire \
        [format %.2f [clock_arrival $pin $scene]]] \t]
    }
  }
  close $out
  file rename -force $file.new $file
}

# mean early and late clock arrival at the registers of clk, all of them and those of the west inputs
# Clock gates and macros are left out, as in the port budgets' mean.
proc trace_clock_means {file west_registers} {
  set out [open $file.new w]
  puts $out [join {scene registers count early late} \t]
  foreach scene [lsearch -all -inline [scene_names] *_ff] {
    set sums {all {0 0.0 0.0} west {0 0.0 0.0}}
    foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} continue
      if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
      with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin] in $scene"
      }
      set groups [expr {[dict exists $west_registers [get_full_name $cell]] ? {all west} : {all}}]
      foreach group $groups {
        lassign [dict get $sums $group] count early_sum late_sum
        dict set sums $group [list [incr count] [expr {$early_sum + $early}] [expr {$late_sum + $late}]]
      }
    }
    dict for {group sum} $sums {
      lassign $sum count early_sum late_sum
      if {!$count} { error "no $group registers of clk timed in $scene" }
      puts $out [join [list $scene $group $count [format %.2f [expr {$early_sum / $count}]] \
        [format %.2f [expr {$late_sum / $count}]]] \t]
    }
  }
  close $out
  file rename -force $file.new $file
}

# the stage runs as it stands up to its hold repair
rename repair_timing stage_repair_timing
proc repair_timing {args} {
  if {"-hold" ni $args} { return [uplevel 1 [list stage_repair_timing {*}$args]] }
  set registers [trace_west_inputs $::env(TRACE_OUT)]
  trace_west_clock [file rootname $::env(TRACE_OUT)].clock.tsv
  trace_clock_means [file rootname $::env(TRACE_OUT)].means.tsv $registers
  exit 0
}

source $::env(TRACE_STAGE)
error "$::env(TRACE_STAGE) ended without a hold repair"
