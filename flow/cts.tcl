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
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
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
# A register file has a clock pin for each port. Where a pin's gate clocks no register (a port gate), the gate
# itself is taken off its parent's clock and joined to the parent's register tree afterwards, and the pins stay on it.
proc clocks_registers {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

proc clock_driver {net what} {
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "clock of $what does not come from a unit clock gate"
  }
  return $gate
}

set sram_clocks {}
set port_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set found 0
  foreach pin_name $sram_clock_pins {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || $pin eq ""} continue
    incr found
    set gate [clock_driver [$pin getNet] "[$inst getName]/$pin_name"]
    if {[clocks_registers $gate]} {
      dict set sram_clocks [list [$inst getName] $pin_name] [$gate getName]
      $pin disconnect
    } else {
      dict lappend port_gates [$gate getName] [list [$inst getName] $pin_name]
    }
  }
  if {!$found} { error "[$inst getName] has none of the clock pins $sram_clock_pins" }
}
dict for {gate_name keys} $port_gates {
  set pin [[$block findInst $gate_name] findITerm CLK]
  set parent [clock_driver [$pin getNet] $gate_name]
  dict set sram_clocks [list $gate_name CLK] [$parent getName]
  $pin disconnect
}

# tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -no_inverters

# SRAM clock pins on the register tree
# Each SRAM takes a net of its own unit gate's tree, followed through buffers only, so that it is never behind a
# finer gate. Its clock is to arrive with the mean of the flops behind that gate, less the SRAM's advance in the
# settings, so the net is the one whose driver's arrival, with the SRAM's own buffer below (sram_clock_delay), comes
# nearest that target; within 15 ps of the best, the one that passes nearest the clock pin. The nearest net alone was often a leaf (run r36: two SRAMs clocked 70 ps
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
dict for {key gate_name} $sram_clocks {
  lassign $key name pin_name
  lassign [[[$block findInst $name] findITerm $pin_name] getAvgXY] found pin_x pin_y
  set gate_net [[[$block findInst $gate_name] findITerm GCLK] getNet]
  set flops [tree_flop_pins $gate_net]
  if {![llength $flops]} { error "no flops behind $gate_name" }
  set target [expr {[tcl::mathop::+ {*}[lmap flop $flops { get_property $flop arrival_max_rise }]] / [llength $flops]}]
  # a port gate takes its own advance, or else its macros' mean, and its own delay comes before theirs
  set delay $sram_clock_delay
  set advanced [list $name]
  if {[dict exists $port_gates $name]} {
    set delay [expr {$sram_clock_delay + $sram_gate_delay}]
    set gate_plain_name [string map {\\ ""} $name]
    if {![dict exists $sram_clock_advance $gate_plain_name]} {
      set advanced [lmap macro_key [dict get $port_gates $name] { lindex $macro_key 0 }]
    }
  }
  set advance 0.0
  foreach macro $advanced {
    set plain_name [string map {\\ ""} $macro]
    if {[dict exists $sram_clock_advance $plain_name]} { set advance [expr {$advance + [dict get $sram_clock_advance $plain_name]}] }
  }
  if {$advance != 0.0} { set target [expr {$target - $advance / [llength $advanced]}] }
  set candidates {}
  foreach net [gate_tree_nets $gate_net] {
    set distance 1e12
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    lappend candidates [list $net [expr {abs([driver_arrival $net] + $delay - $target)}] $distance]
  }
  set closest [lindex [lsort -real -index 1 $candidates] 0 1]
  foreach candidate [lsort -real -index 2 $candidates] {
    if {[lindex $candidate 1] <= $closest + 15} break
  }
  dict set choices $key [concat $candidate $target]
}

# the record keeps the macro's name alone for its one clk pin
proc sram_pin_label {name pin_name} {
  expr {$pin_name eq "clk" ? $name : "$name/$pin_name"}
}

set out [open $::env(STAGE_OUT).srams.txt w]
dict for {key choice} $choices {
  lassign $key name pin_name
  lassign $choice net error distance target
  [[$block findInst $name] findITerm $pin_name] connect $net
  puts $out [format "%s %s %.1f um, %.1f ps from its target of %.1f ps" [sram_pin_label $name $pin_name] [$net getName] \
    [expr {$distance / double([$block getDefUnits])}] $error $target]
}
close $out

# SRAM clock pins behind a buffer beside them
# Hung on the net directly, the wire to the SRAMs and their pins slowed every register on it (run r18: a port
# register of the histogram 52 ps after the mean arrival of port registers). A buffer at the centre of the clock
# pins that share a net takes their load off it.
set sram_nets {}
dict for {key gate_name} $sram_clocks {
  lassign $key name pin_name
  if {[dict exists $port_gates $name]} continue
  dict lappend sram_nets [[[$block findInst $name] findITerm $pin_name] getNet] $key
}
dict for {gate_name keys} $port_gates {
  foreach key $keys {
    lassign $key name pin_name
    dict lappend sram_nets [[[$block findInst $name] findITerm $pin_name] getNet] $key
  }
}
# Pins of one net further apart east to west than sram_buffer_span, as in two channels, take a buffer each (a port
# gate's register files stand in two channels 35 um apart, and one buffer between them left their clock about 100 ps
# late).
set dbu [$block getDefUnits]
proc pin_place {key} {
  global block dbu
  lassign $key name pin_name
  lassign [[[$block findInst $name] findITerm $pin_name] getAvgXY] found pin_x pin_y
  list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]
}
dict for {net keys} $sram_nets {
  set clusters {}
  set cluster {}
  set last ""
  foreach placed [lsort -real -index 0 [lmap key $keys { list [lindex [pin_place $key] 0] $key }]] {
    lassign $placed x key
    if {$last ne "" && $x - $last > $sram_buffer_span} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $key
    set last $x
  }
  lappend clusters $cluster
  if {[llength $clusters] == 1} { set clusters [list $keys] }
  foreach cluster $clusters {
    set x 0.0
    set y 0.0
    foreach key $cluster {
      lassign [pin_place $key] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $cluster]}]
      set y [expr {$y + $pin_y / [llength $cluster]}]
    }
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap key $cluster { get_pins [join $key /] }] \
      -location [list $x $y] -buffer_name sram_clock -net_name sram_clock
  }
}

# A port gate drives its channels' buffers through one more beside it: an ICGx1 driving both over their wire gave a
# slew of 225 ps and 115 ps of delay.
dict for {gate_name keys} $port_gates {
  set gate [$block findInst $gate_name]
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  lassign [$gate getLocation] gate_x gate_y
  insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads -location [list [expr {double($gate_x) / $dbu}] \
    [expr {double($gate_y) / $dbu}]] -buffer_name sram_gate_clock -net_name sram_gate_clock
}

# scan chains again, in the order of the clock tree
# Stitched by place before the tree existed, most hops of a chain joined flops on branches that part near the root,
# and the derates on the parted clock paths took the shift hold at the scan inputs (run r40: 2,025 scan inputs below
# the hold margin before repair, 5,184 hold cells on them). Each chain now walks the tree depth first, so that the
# flops of a hop share a leaf or a branch just above it, and the flops of one leaf follow one another by nearest
# neighbour, which keeps the chains' wire as short as before (42.1 against 43.0 mm on run r40's tree).
proc tree_order {net} {
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {([string match BUF* $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
      lassign [$inst getLocation] x y
      lappend children [list $x $y $inst]
    }
  }
  foreach child [lsort -integer -index 1 [lsort -integer -index 0 $children]] {
    lappend flops {*}[tree_order [[[lindex $child 2] getFirstOutput] getNet]]
  }
  return $flops
}

proc neighbour_order {flops} {
  set ordered {}
  set last [lindex $flops 0]
  set count [llength $flops]
  for {set i 0} {$i < $count} {} {
    set net [[[lindex $flops $i] findITerm CLK] getNet]
    set leaf {}
    while {$i < $count && [[[lindex $flops $i] findITerm CLK] getNet] eq $net} {
      lappend leaf [lindex $flops $i]
      incr i
    }
    while {[llength $leaf]} {
      lassign [$last getLocation] last_x last_y
      set best 0
      set best_distance ""
      for {set k 0} {$k < [llength $leaf]} {incr k} {
        lassign [[lindex $leaf $k] getLocation] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      set last [lindex $leaf $best]
      lappend ordered $last
      set leaf [lreplace $leaf $best $best]
    }
  }
  return $ordered
}

set pclk_flops [tree_order [[$block findBTerm pclk] getNet]]
set clk_flops [tree_order [[$block findBTerm clk] getNet]]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {[llength $pclk_flops] + [llength $clk_flops] != $scan_flops} {
  error "the clock trees reach [expr {[llength $pclk_flops] + [llength $clk_flops]}] of $scan_flops scan flops"
}
set chains [list [neighbour_order $pclk_flops]]
set parts [expr {$scan_chain_count - 1}]
for {set k 0} {$k < $parts} {incr k} {
  set first [expr {$k * [llength $clk_flops] / $parts}]
  set last [expr {($k + 1) * [llength $clk_flops] / $parts - 1}]
  lappend chains [neighbour_order [lrange $clk_flops $first $last]]
}

# spare flops in front of their nearest flop
# Walked with the tree, the spare flops behind a region gate follow one another across the region, and a spare flop
# that a fix uses keeps driving its scan wire. Each is taken out and put in front of the nearest flop of the design
# on clk, whose scan input is then all that its output reaches. The first flop of a chain is passed over, so that no
# spare flop takes a scan input from its port.
set spare_flops {}
set design_chains {}
foreach chain $chains {
  set kept {}
  foreach inst $chain {
    if {[string match spare_* [$inst getName]]} { lappend spare_flops $inst } else { lappend kept $inst }
  }
  lappend design_chains $kept
}
set candidates {}
for {set k 1} {$k < $scan_chain_count} {incr k} {
  foreach inst [lrange [lindex $design_chains $k] 1 end] {
    lassign [$inst getLocation] x y
    lappend candidates [list $x $y $inst]
  }
}
set anchors {}
foreach spare $spare_flops {
  lassign [$spare getLocation] spare_x spare_y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate x y inst
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict lappend anchors $best $spare
}
set chains {}
foreach chain $design_chains {
  set merged {}
  foreach inst $chain {
    if {[dict exists $anchors $inst]} { lappend merged {*}[dict get $anchors $inst] }
    lappend merged $inst
  }
  lappend chains $merged
}

# the net behind a port's buffer, or the port's own
proc scan_input_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} { return [[$buffer getFirstOutput] getNet] }
  }
  return $net
}

# synchronizer flops are kept from repair, which also bars their pins from a new net
set untouched {}
foreach inst [concat {*}$chains] {
  if {[$inst isDoNotTouch]} {
    lappend untouched $inst
    $inst setDoNotTouch 0
  }
  [$inst findITerm SI] disconnect
}
set report [open $::env(STAGE_OUT).stitch.txt w]
set scan_nets 0
set spare_hops {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set chain [lindex $chains $k]
  set clock [expr {$k == 0 ? "pclk" : "clk"}]

  set chain [chain_end $chain $clock]

  set previous [scan_input_net "scan_in\[$k\]"]
  set last ""
  foreach inst $chain {
    if {$last ne "" && [string match spare_* [$last getName]]} {
      lassign [$last getLocation] last_x last_y
      lassign [$inst getLocation] x y
      lappend spare_hops [list [expr {(abs($x - $last_x) + abs($y - $last_y)) / double([$block getDefUnits])}] \
        [$last getName]]
    }
    set last $inst
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "restitch_[incr scan_nets]"]
    }
    set previous [$output getNet]
  }

  # the buffer of scan_out takes the last flop's output
  set driver ""
  foreach iterm [[[$block findBTerm "scan_out\[$k\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { error "scan_out\[$k\] has no buffer" }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $previous
  puts $report "chain $k $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}

# scan wire on the spare flops' outputs
set long_hops 0
foreach hop $spare_hops {
  if {[lindex $hop 0] > $spare_reach} { incr long_hops }
}
set longest [lindex [lsort -real -index 0 -decreasing $spare_hops] 0]
puts $report [format "spare flop hops %d, %d over %.1f um, longest %.1f um from %s" [llength $spare_hops] \
  $long_hops $spare_reach {*}$longest]
close $report
foreach inst $untouched { $inst setDoNotTouch 1 }

# buffers and inverters that only fed scan inputs before
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [regexp {^(clkbuf|spare_)} [$inst getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      incr unloaded
    }
  }
}
puts "scan chains stitched again in the order of the clock trees, $unloaded cells without a load removed"

# west data inputs delayed once behind their port buffers
# The data inputs have no minimum delay against the mean clock arrival, and at FF the derates on the reference's
# and the register's clock paths take about 24 ps of their hold before uncertainty and hold time. Each input feeds
# data_q, skid_data and for 64 of them fret_data, which the repair buffered one by one (run r40: 1,057 cells, 0.27 mW
# in the sort window; run r42: 1,377). Cells behind the port buffer serve every register of an input at once.
foreach port [get_ports rr_data*] {
  set port_net [[$block findBTerm [get_full_name $port]] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { set port_buffer [$iterm getInst] }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "[get_full_name $port] has no port buffer"
  }
  set buffered_net [[$port_buffer getFirstOutput] getNet]
  for {set k 0} {$k < $west_hold_cells} {incr k} {
    insert_buffer -buffer_cell $hold_buffer_master -net [$buffered_net getName] -buffer_name west_hold -net_name west_hold
  }
}

# the west input registers' gates on a buffer of their own
# The gates that clock only registers of the west data inputs hang seven buffers below the root, 4 to 10 ps after the
# mean clock arrival at FF, and in the compact derivative most of those registers stand beside their ports, which
# leaves the inputs little data delay for their hold. With west_clock_buffer each such gate takes a copy of the buffer
# that drives it, beside that buffer and on its input, which clocked the registers 6.5 ps earlier at SS and took
# their hold cells from 1,078 to 782 (run r61). The inputs pay for it from their setup.
if {$west_clock_buffer} {
  set west_registers {}
  foreach pin [get_fanout -from [get_ports rr_data*] -endpoints_only -trace_arcs enabled] {
    dict set west_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set west_gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set flops [tree_flop_pins [[$inst findITerm GCLK] getNet]]
    if {![llength $flops]} continue
    set inside 1
    foreach flop $flops {
      if {![dict exists $west_registers [get_full_name [get_cells -of_objects $flop]]]} { set inside 0 }
    }
    if {$inside} { dict lappend west_gates [[$inst findITerm CLK] getNet] $inst }
  }
  if {![dict size $west_gates]} { error "no clock gate serves the west data inputs' registers alone" }
  set dbu [$block getDefUnits]
  set out [open $::env(STAGE_OUT).west_gates.txt w]
  dict for {net gates} $west_gates {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "the west gates on [$net getName] are not driven by a clock buffer"
    }
    set input [[$driver findITerm A] getNet]
    foreach gate $gates {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $input
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [lmap gate $gates { get_pins [$gate getName]/CLK }] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name west_clock -net_name west_clock
    puts $out "[join [lmap gate $gates { $gate getName }] {, }] from [$net getName] to a copy of [$driver getName] on [$input getName]"
  }
  close $out
}

# constraints again, now that port budgets can follow the mean clock arrival
set ::env(CLOCK_TREE_BUILT) 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
run_hook REPAIR_HOOK

# repair at both corners, hold only where it misses (as at global route)
repair_design
report_hold_ends $::env(STAGE_OUT).hold_ends.txt $hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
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
