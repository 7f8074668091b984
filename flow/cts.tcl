source [file join [file dirname [info script]] common.tcl]

read_corner_libraries
read_db $::env(STAGE_IN).odb
read_constraints
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# clock wires run on M5, whose resistance is far below the platform's estimate
set_wire_rc -clock -layer $clock_wire_layer

# clock gates merged by enable
# Synthesis shares each enable's registers out among gates of five to eight flops, which the placer scatters over
# up to 115 um, and the tree builder then put a leaf buffer behind almost every gate (run r28: 2,432 leaf buffers,
# most with six sinks, and 6.65 mW in the buffers behind gates, of the 8.53 mW clock network in the sort window).
# Gates on one enable, clock and test enable are merged into the first of them, placed at the centre of its flops,
# so that the tree behind it is built from where the flops stand. Buffers and inverters that placement put on an enable or scan_en are followed
# back to their source, and the source's name carries a ! for an odd count of inverters.
proc driven_source {net} {
  set inverted 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
    if {[string match INV* [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$inverted ? "![$net getName]" : [$net getName]}]
}

set gate_groups {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set key {}
  foreach pin {ENA CLK SE} { lappend key [driven_source [[$inst findITerm $pin] getNet]] }
  dict lappend gate_groups $key $inst
}
set merged 0
dict for {key gates} $gate_groups {
  set kept [lindex $gates 0]
  set kept_net [[$kept findITerm GCLK] getNet]
  foreach gate [lrange $gates 1 end] {
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $gate} continue
      $iterm disconnect
      $iterm connect $kept_net
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    incr merged
  }
  set x 0.0
  set y 0.0
  set loads 0
  foreach iterm [$kept_net getITerms] {
    if {[$iterm getInst] eq $kept} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    incr loads
  }
  if {$loads} { $kept setLocation [expr {round($x / $loads)}] [expr {round($y / $loads)}] }
}
puts "clock gates: $merged merged into others, [dict size $gate_groups] left"
detailed_placement

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers around
# them. They are taken off their unit's gated clock here and joined to a leaf of its register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "clock of [$inst getName] does not come from a unit clock gate"
  }
  dict set sram_clocks [$inst getName] [$gate getName]
  $pin disconnect
}

# tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -no_inverters

# SRAM clock pins on the register tree
# Each SRAM takes a net of its own unit gate's tree, followed through buffers only, so that it is never behind a
# finer gate. Its clock is to arrive with the mean of the flops behind that gate, so the net is the one whose driver's
# arrival, with the SRAM's own buffer below (sram_clock_delay), comes nearest that mean; within 15 ps of the best, the
# one that passes nearest the clock pin. The nearest net alone was often a leaf (run r36: two SRAMs clocked 70 ps
# after the latest flop). A net counts by every pin on it, so that buffers upstream of the leaves count too.
proc gate_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets {*}[gate_tree_nets [[$inst getFirstOutput] getNet]]
    }
  }
  return $nets
}

# clock pins of the flops behind a net, through buffers and finer gates
proc tree_flop_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      lappend pins {*}[tree_flop_pins [[$inst getFirstOutput] getNet]]
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise] }
  }
  error "net [$net getName] has no driver"
}

# every choice is made on the tree as built, before any SRAM loads it
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set choices {}
dict for {name gate_name} $sram_clocks {
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
  set gate_net [[[$block findInst $gate_name] findITerm GCLK] getNet]
  set flops [tree_flop_pins $gate_net]
  if {![llength $flops]} { error "no flops behind $gate_name" }
  set target [expr {[tcl::mathop::+ {*}[lmap flop $flops { get_property $flop arrival_max_rise }]] / [llength $flops]}]
  set candidates {}
  foreach net [gate_tree_nets $gate_net] {
    set distance 1e12
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    lappend candidates [list $net [expr {abs([driver_arrival $net] + $sram_clock_delay - $target)}] $distance]
  }
  set closest [lindex [lsort -real -index 1 $candidates] 0 1]
  foreach candidate [lsort -real -index 2 $candidates] {
    if {[lindex $candidate 1] <= $closest + 15} break
  }
  dict set choices $name [concat $candidate $target]
}

set out [open $::env(STAGE_OUT).srams.txt w]
dict for {name choice} $choices {
  lassign $choice net error distance target
  [[$block findInst $name] findITerm clk] connect $net
  puts $out [format "%s %s %.1f um, %.1f ps from the flops' mean of %.1f ps" $name [$net getName] \
    [expr {$distance / double([$block getDefUnits])}] $error $target]
}
close $out

# SRAM clock pins behind a buffer beside them
# Hung on the net directly, the wire to the SRAMs and their pins slowed every register on it (run r18: a port
# register of the histogram 52 ps after the mean arrival of port registers). A buffer at the centre of the clock
# pins that share a net takes their load off it.
set sram_nets {}
dict for {name gate_name} $sram_clocks {
  dict lappend sram_nets [[[$block findInst $name] findITerm clk] getNet] $name
}
set dbu [$block getDefUnits]
dict for {net names} $sram_nets {
  set x 0.0
  set y 0.0
  foreach name $names {
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
    set x [expr {$x + double($pin_x) / $dbu / [llength $names]}]
    set y [expr {$y + double($pin_y) / $dbu / [llength $names]}]
  }
  insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap name $names { get_pins $name/clk }] \
    -location [list $x $y] -buffer_name sram_clock -net_name sram_clock
}

# constraints again, now that port budgets can follow the mean clock arrival
set ::env(CLOCK_TREE_BUILT) 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
run_hook REPAIR_HOOK

# repair at both corners
repair_design
report_hold_ends $::env(STAGE_OUT).hold_ends.txt $hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

save_stage

# reports, each mode and corner
estimate_parasitics -placement
set report $::env(STAGE_OUT)
report_hold_slacks $report.hold_slacks.txt
report_scenes $report.timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report.paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report.paths.txt
report_clock_skew -digits 1 > $report.skew.txt
report_design_area > $report.area.txt
run_hook REPORT_HOOK
