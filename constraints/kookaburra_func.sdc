# core clock period in ps
# The 1.1 GHz grade runs clk at 909 ps. The 1.2 GHz grade sets CORE_PERIOD to 833, as a Tcl or environment
# variable; the reset and crossing bounds below are one core period and follow it.
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 909
}

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs and register files have a typical view only, so they take a wider derate than the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fake*]

# mode
# scan_en low selects the functional data of every scan flop and opens no clock gate
set_case_analysis 0 [get_ports scan_en]
# test_mode low puts the reset synchronizers in the reset path
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# read return, west
set read_inputs [get_ports {rr_valid rr_atomic rr_data*}]
set_input_delay {*}$core_clock -max 410 $read_inputs
set_input_delay {*}$core_clock -min 0 $read_inputs
set_output_delay {*}$core_clock -max 410 [get_ports rr_ready]
set_output_delay {*}$core_clock -min 0 [get_ports rr_ready]

# request lanes, east
set lane_outputs [get_ports {st*_valid st*_req*}]
set_output_delay {*}$core_clock -max 365 $lane_outputs
set_output_delay {*}$core_clock -min 0 $lane_outputs
set_input_delay {*}$core_clock -max 365 [get_ports st*_ready]
set_input_delay {*}$core_clock -min 0 [get_ports st*_ready]

# apb, south
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata* pstrb*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$apb_clock -max 2000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# test ports, south
# chain 0 holds the pclk registers, chains 1 to 7 the core's
set core_test_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 410 $core_test_inputs
set_input_delay {*}$core_clock -min 0 $core_test_inputs
set_output_delay {*}$core_clock -max 365 $core_test_outputs
set_output_delay {*}$core_clock -min 0 $core_test_outputs
set_input_delay {*}$apb_clock -max 410 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_clock -max 365 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[0]}]

# resets, south
# The delay of 0 only starts the paths from rst_n and presetn, which are otherwise not timed at all, and it times the
# test-mode bypass that reaches every clock gate enable.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# rst_n is asynchronous to clk and is read only by the first stage of its synchronizer, so it is bounded by one core period there
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_reset.meta*/D]
# rst_n has no hold relation to clk, and the synchronizer resolves a late change
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_core_reset.meta*/D]

# presetn is asynchronous to pclk and is read only by the first stage of its synchronizer, so it is bounded by one core period there
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn] -to [get_pins u_apb_reset.meta*/D]
# presetn has no hold relation to pclk, and the synchronizer resolves a late change
set_false_path -hold -from [get_ports presetn] -to [get_pins u_apb_reset.meta*/D]

# clock-domain crossings
# clk and pclk are asynchronous, and every path from clk to pclk ends on a synchronizer's first stage or on result data that a synchronized acknowledge qualifies, so it is bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the clk to pclk paths have no fixed phase, so hold has no meaning there
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# every path from pclk to clk ends on a synchronizer's first stage or on descriptor data that a synchronized request qualifies, so it is bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the pclk to clk paths have no fixed phase, so hold has no meaning there
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
