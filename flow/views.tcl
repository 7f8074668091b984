source [file join [file dirname [info script]] common.tcl]

# the view sessions run side by side
set_thread_count 4
set views $::env(VIEWS_DIR)
set rules $platform/rcx_patterns.rules

# reset ports into their synchronizers
# Each reset port is bounded by a set_max_delay that ignores clock latency. The figure printed is the delay from the
# port to the synchronizer's first stage plus that flop's setup time, which the functional models take as the port's
# setup time.
proc report_reset_bounds {} {
  global asynchronous_ports
  foreach port $asynchronous_ports {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    if {$path eq "" || ![$path is_path_delay]} continue
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set internal [expr {[get_property $path arrival] - $start + [sta::time_sta_ui [$path margin]]}]
    puts [format "reset bound %s %s internal %.2f slack %.2f slew %.2f" $port [get_full_name [get_property $path endpoint]] \
      $internal [get_property $path slack] [get_property [get_ports $port] slew_max]]
  }
}

switch $::env(VIEWS_STEP) {
  netlist {
    read_libraries
    read_db $::env(STAGE_IN).odb
    set block [ord::get_db_block]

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
    report_reset_bounds
  }

  constraints {
    # each mode as the final session expands it, with the reference registers of its budgets, at the core period of
    # SESSION_PERIOD; a speed grade's files carry VIEWS_SUFFIX
    open_clocked_stage
    set suffix [expr {[info exists ::env(VIEWS_SUFFIX)] ? $::env(VIEWS_SUFFIX) : ""}]
    dict for {mode sdc} $modes {
      write_sdc -mode $mode $views/${design}_$mode$suffix.sdc
    }
  }

  final_timing {
    # worst setup and hold of every scene of the final layout at the core period of SESSION_PERIOD, on parasitics
    # extracted as the final stage extracts them
    open_clocked_stage
    extract_parasitics -ext_model_file $rules
    write_spef $::env(VIEWS_TIMING_REPORT).spef
    read_spef $::env(VIEWS_TIMING_REPORT).spef
    file delete $::env(VIEWS_TIMING_REPORT).spef
    report_scenes $::env(VIEWS_TIMING_REPORT)
  }

  model {
    # timing model of one more mode, on the parasitics that the corner step wrote
    set mode $::env(VIEWS_MODE)
    set name [string tolower $::env(VIEWS_CORNER)]
    read_corner $name
    read_db $::env(STAGE_IN).odb
    read_spef $views/${design}_$name.spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name ${design}_${mode}_$name -cell_name $design $views/${design}_${mode}_$name.lib
  }

  timing {
    # the handed-off netlist, parasitics and constraints of one mode and corner, and nothing else
    set name [string tolower $::env(VIEWS_CORNER)]
    read_corner $name
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$name.spef
    read_sdc $::env(VIEWS_SDC)
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      puts "views timing $kind [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]"
    }
    report_reset_bounds
  }

  default {
    error "unknown view step $::env(VIEWS_STEP)"
  }
}
