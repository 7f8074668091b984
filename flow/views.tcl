source [file join [file dirname [info script]] common.tcl]

# the view sessions run side by side
set_thread_count 4
set views $::env(VIEWS_DIR)
set rules $platform/rcx_patterns.rules

switch $::env(VIEWS_STEP) {
  netlist {
    read_libraries
    read_db $::env(STAGE_IN).odb
    set block [ord::get_db_block]

    # constraints as the final session sees them
    set ::clock_tree_built 1
    read_sdc $sdc_func
    write_sdc $views/$design.sdc

    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # cells without a signal pin (taps, fillers) have no logic and no timing view, so only the netlist with
    # supplies keeps them
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
      set types [lmap term [[[ord::get_db] findMaster $master] getMTerms] { $term getSigType }]
      if {"SIGNAL" ni $types && "CLOCK" ni $types} { lappend physical $master }
    }
    puts "cells left out of the logical netlist: $physical"
    write_verilog -remove_cells $physical $views/$design.v
    write_verilog -include_pwr_gnd $views/$design.pg.v
  }

  corner {
    set corner [string toupper $::env(VIEWS_CORNER)]
    set name [string tolower $corner]
    if {$corner ni {SS TT FF}} { error "unknown corner $corner" }

    # libraries of the corner, the SRAMs' single view included
    foreach tag $vt_tags {
      foreach group {SIMPLE INVBUF AO OA SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_*.lib*]] 0]
      }
    }
    foreach macro $macro_masters {
      read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_db $::env(STAGE_IN).odb

    # parasitics
    # The kit's rules hold one model, which serves every corner.
    # EXTRACT_OPTIONS lets a trial on a layout without wires go on past its opens.
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules {*}[expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : ""}]
    write_spef $views/${design}_$name.spef
    read_spef $views/${design}_$name.spef
    source $project_root/scripts/check_annotation.tcl
    write_annotation_list $views/unannotated_$name.txt

    # timing model
    # The SDC has no driving cell, which write_timing_model would otherwise add to every arc from an input.
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name ${design}_$name -cell_name $design $views/${design}_$name.lib
  }

  default {
    error "unknown view step $::env(VIEWS_STEP)"
  }
}
