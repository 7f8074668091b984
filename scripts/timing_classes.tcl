source [file join [file dirname [info script]] read_layout.tcl]

# setup (max) or hold (min) at every endpoint, sorted into classes by cause
# CLASS_KIND is max or min, CLASS_REPORT the table written (tab-separated), CLASS_PATHS the worst path of each class
# in full. Endpoints whose worst slack is above CLASS_SLACK_MAX ps (100 by default) are left out of the table.
set kind [expr {[info exists ::env(CLASS_KIND)] ? $::env(CLASS_KIND) : "max"}]
if {$kind ni {max min}} { error "unknown CLASS_KIND $kind" }
set slack_max [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 100}]
puts [format "note: %s paths, endpoints up to %s ps of slack" $kind $slack_max]

proc instance_of {name} {
  # a pin's instance is all before the last '/'
  set cut [string last / $name]
  if {$cut < 0} { return "" }
  return [string range $name 0 [expr {$cut - 1}]]
}

proc unit_of {instance} {
  set name [string map {\\ {}} $instance]
  set first [lindex [split $name .] 0]
  if {[string match u_* $first]} { return $first }
  return top
}

# a register's or an SRAM's clock pin
proc clock_pin_of {instance} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet $instance/$name]
    if {$pin ne ""} { return $pin }
  }
  return ""
}

proc is_port {name} { expr {[instance_of $name] eq ""} }

proc ref_of {instance} {
  get_property [get_cells $instance] ref_name
}

proc port_side {name} {
  if {[string match rr_* $name]} { return west }
  if {[regexp {^st[0-3]_} $name]} { return east }
  if {[regexp {^(p|irq)} $name]} { return apb }
  return test
}

proc classify {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {[$path is_path_delay]} {
    if {[is_port $start] && $start in {rst_n presetn}} { return "reset bound" }
    return "crossing bound"
  }
  set start_inst [instance_of $start]
  set end_inst [instance_of $end]
  set pointer u_scatter.u_bin_pointers.bin_pointer*
  if {$start_inst ne "" && $end_inst ne "" && [string match $pointer [string map {\\ {}} $start_inst]] \
      && [string match $pointer [string map {\\ {}} $end_inst]]} {
    return "scatter loop"
  }
  if {$end_inst ne "" && [string match ICG* [ref_of $end_inst]]} { return "clock gate enable" }
  if {$start_inst eq ""} { return "[port_side $start] input" }
  if {$end_inst eq ""} { return "[port_side $end] output" }
  if {[string match fake* [ref_of $end_inst]]} { return "SRAM input" }
  if {[string match fake* [ref_of $start_inst]]} { return "SRAM output" }
  return "unit [unit_of $start_inst] to [unit_of $end_inst]"
}

# make-up of one path: cells by threshold flavour, cell and wire delay, clock latencies, largest fanout
proc makeup {points start end} {
  set cells 0
  set flavours [dict create R 0 L 0 SL 0]
  set cell_delay 0.0
  set wire_delay 0.0
  set fanout 0
  set previous ""
  foreach {name arrival} $points {
    set pin [expr {[is_port $name] ? "" : [get_pins $name]}]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {![is_port $name] && [get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $step}]
        incr cells
        set ref [ref_of [instance_of $name]]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> flavour]} { dict incr flavours $flavour }
        set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
        if {$loads > $fanout} { set fanout $loads }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }
  # clock latency at the launching and capturing registers' clock pins, both late for setup and both early for hold,
  # so that their difference is the tree's skew without the derates; a port has none
  set late [expr {$::kind eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
  set early $late
  set launch ""
  set start_inst [instance_of $start]
  if {$start_inst ne ""} {
    set clock_pin [clock_pin_of $start_inst]
    if {$clock_pin ne ""} {
      set launch [get_property $clock_pin $late]
      # the launching register's clock-to-output is the first cell delay
      set first [lindex $points 1]
      set cell_delay [expr {$cell_delay + $first - $launch}]
      incr cells
      set ref [ref_of $start_inst]
      if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> flavour]} { dict incr flavours $flavour }
    }
  }
  set capture ""
  set end_inst [instance_of $end]
  if {$end_inst ne ""} {
    set clock_pin [clock_pin_of $end_inst]
    if {$clock_pin ne ""} { set capture [get_property $clock_pin $early] }
  }
  return [list $cells $flavours $cell_delay $wire_delay $launch $capture $fanout]
}

set paths [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max \
  -sort_by_slack]
puts "note: [llength $paths] endpoints up to $slack_max ps"

# The paths come worst first, so a class's first path is its worst. Its points are copied at once, since the timer
# releases the paths at its next search.
set classes [dict create]
foreach path $paths {
  set class [classify $path]
  set slack [get_property $path slack]
  if {![dict exists $classes $class]} {
    set points {}
    foreach point [get_property $path points] {
      lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    dict set classes $class [dict create count 0 total 0.0 worst $slack endpoints 0 points $points \
      start [get_full_name [get_property $path startpoint]] end [get_full_name [get_property $path endpoint]]]
  }
  dict with classes $class {
    incr endpoints
    if {$slack < 0} {
      incr count
      set total [expr {$total + $slack}]
    }
  }
}
set paths {}

set table [open $::env(CLASS_REPORT) w]
puts $table [join {class failing worst_ps total_ps endpoints cells R L SL cell_ps wire_ps launch_ps capture_ps skew_ps fanout start end} \t]
# The paths found above are released by the next search, so the table is written first and the full paths after.
set worst_paths {}
foreach class [lsort [dict keys $classes]] {
  dict with classes $class {
    lassign [makeup $points $start $end] cells flavours cell_delay wire_delay launch capture fanout
    set skew [expr {$capture eq "" || $launch eq "" ? "" : [format %.1f [expr {$capture - $launch}]]}]
    set capture [expr {$capture eq "" ? "" : [format %.1f $capture]}]
    set launch [expr {$launch eq "" ? "" : [format %.1f $launch]}]
    puts $table [join [list $class $count [format %.1f $worst] [format %.1f $total] $endpoints $cells \
      [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] [format %.1f $cell_delay] \
      [format %.1f $wire_delay] $launch $capture $skew $fanout $start $end] \t]
    puts [format "CLASS %-28s failing %5d worst %8.1f total %10.1f" $class $count $worst $total]
    lappend worst_paths $class $worst $start $end
  }
}
close $table

proc pin_or_port {name} {
  if {[is_port $name]} { return [get_ports $name] }
  return [get_pins $name]
}

set full [open $::env(CLASS_PATHS) w]
close $full
foreach {class worst start end} $worst_paths {
  set full [open $::env(CLASS_PATHS) a]
  puts $full "# $class: worst [format %.1f $worst] ps"
  close $full
  sta::redirect_file_append_begin $::env(CLASS_PATHS)
  report_checks -from [pin_or_port $start] -to [pin_or_port $end] -path_delay $kind -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
  sta::redirect_file_end
}
