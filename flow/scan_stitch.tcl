source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(STAGE_IN).odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk pclk}} { error "scan flop [$inst getName] is clocked from '$clock'" }
  dict lappend flops $clock $inst
}

# order by location
# Each chain runs up its area in bands and snakes across them, starting at the south edge where its ports are.
proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc snake {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  lmap item [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $keyed]]] { lindex $item 3 }
}

proc strips {insts count} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    lappend keyed [list $x [$inst getName] $inst]
  }
  set sorted [lmap item [lsort -index 0 -real [lsort -index 1 $keyed]] { lindex $item 2 }]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set parts {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parts [lrange $sorted [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
  }
  return $parts
}

set band 10.0
set chains [list [snake [expr {[dict exists $flops pclk] ? [dict get $flops pclk] : {}}] $band]]
foreach part [strips [dict get $flops clk] [expr {$scan_chain_count - 1}]] {
  lappend chains [snake $part $band]
}

# stitch
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

set stages {}
foreach pair [synchronizer_pairs] {
  foreach inst $pair { lappend stages [$inst getName] }
}

set report [open $::env(STAGE_OUT).txt w]
set scan_nets 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set chain [lindex $chains $k]
  set clock [expr {$k == 0 ? "pclk" : "clk"}]
  if {![llength $chain]} {
    puts $report "chain $k $clock 0"
    continue
  }

  set chain [chain_start [chain_end $chain $clock] $stages]

  set previous [port_net "scan_in\[$k\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create [ord::get_db_block] "scan_[incr scan_nets]"]
    }
    set previous [$output getNet]
  }

  # scan_out, tied low in the netlist, now takes the last flop's output
  set out [[ord::get_db_block] findBTerm "scan_out\[$k\]"]
  set old [$out getNet]
  $out connect $previous
  if {[llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }
  puts $report "chain $k $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $report

save_stage
