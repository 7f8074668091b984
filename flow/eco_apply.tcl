source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(STAGE_IN).odb
set block [ord::get_db_block]

# Spares and revision ties are dont_touch, and so refuse a reconnection. The flag is lifted on each cell and net
# that the patch touches and set again at the end.
set touched {}

proc find_pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "the patch names no instance $inst_name" }
  lift_dont_touch $inst
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "the patch names no pin $pin_name on $inst_name" }
  return $iterm
}

proc signal_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "the patch names no net $name" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "the patch rewires the supply net $name" }
  lift_dont_touch $net
  return $net
}

proc lift_dont_touch {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::touched $object
  }
}

# the patch lines of scripts/eco_patch.py, in their order
set changed {}
set original {}
set opened {}

# pins of each net before the patch first touches it
proc first_touch {net} {
  if {![dict exists $::original [$net getName]]} {
    dict set ::original [$net getName] [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  }
}
set in [open $::env(ECO_PATCH)]
foreach line [split [string trim [read $in]] \n] {
  switch [lindex $line 0] {
    disconnect {
      lassign [lrange $line 1 end] inst pin
      set iterm [find_pin $inst $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "$inst/$pin is not connected" }
      signal_net [$net getName]
      first_touch $net
      dict set changed [$net getName] 1
      $iterm disconnect
      if {[$iterm isInputSignal]} { dict set opened $inst/$pin 1 }
    }
    new_net {
      set name [lindex $line 1]
      if {[$block findNet $name] ne "NULL"} { error "the new net $name exists already" }
      odb::dbNet_create $block $name
      dict set changed $name 1
    }
    connect {
      lassign [lrange $line 1 end] inst pin name
      set iterm [find_pin $inst $pin]
      if {[$iterm getNet] ne "NULL"} { error "$inst/$pin is still on [[$iterm getNet] getName], so it must be disconnected first" }
      set net [signal_net $name]
      first_touch $net
      $iterm connect $net
      dict set changed [$net getName] 1
      dict unset opened $inst/$pin
    }
    spare {
      set name [lindex $line 1]
      if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} { error "$name is no spare cell of the layout" }
    }
    default { error "unknown patch line: $line" }
  }
}
close $in
if {[dict size $opened]} { error "inputs left open by the patch: [dict keys $opened]" }

# A net that ends with the pins it had keeps its wire. A changed net that only gains pins keeps its wire too and gets
# a branch to them, so that its wiring on the upper layers stays. Every other changed net loses its wire and is
# routed again from nothing.
set out [open $::env(STAGE_OUT).nets w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  set before [expr {[dict exists $original $name] ? [dict get $original $name] : {}}]
  set kept [expr {[llength $before] > 0 && [llength [lmap pin $before { expr {$pin in $pins ? [continue] : $pin} }]] == 0}]
  set gained [lmap pin $pins { expr {$pin in $before ? [continue] : $pin} }]
  if {$wire ne "NULL" && $kept && [llength $gained] == 0 && [llength $pins] == [llength $before]} continue
  if {$wire ne "NULL" && $kept && [llength $gained]} {
    puts $out [join [concat $name [llength $pins] branch {*}$gained] " "]
    continue
  }
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net clearGuides
  puts $out [format "%s %d route" $name [llength [$net getITerms]]]
}
close $out
foreach object $touched { $object setDoNotTouch 1 }

save_stage
