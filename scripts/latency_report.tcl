source [file join [file dirname [info script]] read_layout.tcl]

# setup slack of each stage of the key path, port to port, and of the scatter loop
# Cycles are fixed by the RTL at five edges (t to t+5), so each stage only has to fit its period.
proc registers {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} { error "no register matches $pattern" }
    lappend cells {*}$found
  }
  return $cells
}

proc worst_slack {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $ends]} { return "" }
  set slack [get_property [lindex $ends 0] slack]
  foreach path [lrange $ends 1 end] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

set read_ports [get_ports {rr_valid rr_atomic rr_data*}]
set lane_ports [get_ports {st*_valid st*_req*}]
set ingress [registers {u_ingress.*}]
set decode [registers {u_scatter.decode_* u_scatter.count*}]
set index [registers {u_scatter.index_* u_scatter.element_index*}]
set request [registers {u_scatter.req_* u_scatter.sc_req_valid*}]
set queues [registers {u_lanes.*}]
set pointers [registers {u_scatter.u_bin_pointers.bin_pointer*}]

set stages [list \
  port_to_ingress $read_ports $ingress \
  ingress_to_decode $ingress $decode \
  decode_to_index $decode $index \
  index_to_request $index $request \
  request_to_queue $request $queues \
  queue_to_port $queues $lane_ports \
  scatter_loop $pointers $pointers]

set failed 0
foreach {name from to} $stages {
  set slack [worst_slack $from $to]
  if {$slack eq ""} {
    puts "ERROR stage $name has no timed path"
    incr failed
    continue
  }
  puts [format "FIGURE %s_slack_ps %.1f" $name $slack]
  if {$slack < 0} {
    puts [format "FAIL %s_slack_ps %.1f < 0" $name $slack]
    incr failed
  } else {
    puts [format "PASS %s_slack_ps %.1f >= 0" $name $slack]
  }
}

report_checks -from $pointers -to $pointers -path_delay max -format full_clock -digits 1

if {$failed} { exit 1 }
