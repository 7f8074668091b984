set_thread_count 1
read_db $::env(EQUIVALENCE_DB)

# taps and other cells without signal pins have no timing view
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical_only [$master getName] }
  }
}

write_verilog -remove_cells $physical_only $::env(EQUIVALENCE_NETLIST)
