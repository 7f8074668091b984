source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(STAGE_IN).odb
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(STAGE_OUT).txt w]

# scan flops
# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same name so that the equivalence check pairs
# registers. Both store D and drive it inverted on QN. SI stays open until the chains are stitched by location.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> base flavour]} continue
  if {![dict exists $scan_flop_map $base]} continue
  set scan_master [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}
puts $report "scan_flops $replaced"

# clock gates
# Synthesis ties the test enable of the gates it infers low. scan_en must open every gate in shift, so it takes
# over each such pin, and tie cells left without a load go.
set rewired 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL" || [$net getName] eq [$scan_enable getName]} continue
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} { lappend ties [$driver getInst] }
  }
  $enable disconnect
  $enable connect $scan_enable
  incr rewired
}
set removed 0
foreach tie [lsort -unique $ties] {
  if {![string match TIE* [[$tie getMaster] getName]]} continue
  set out [[$tie getFirstOutput] getNet]
  if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $out
    incr removed
  }
}
puts $report "clock_gates_on_scan_enable $rewired"
puts $report "tie_cells_removed $removed"
set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
puts $report "flops_without_scan $left"
close $report
if {$left} { error "$left flops have no scan twin" }

save_stage
