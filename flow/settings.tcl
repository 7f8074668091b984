# platform
set platform $::env(PLATFORM_DIR)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "kookaburra"}]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set threads 8
set vt_tags {R L SL}
set macro_masters {fakeram7_256x32 fakeram7_128x64 fakeram7_64x256}
# the four child memories' master, and the clock pins of every macro
set child_master fakeram7_128x64
set sram_clock_pins {clk rclk wclk}
set project_root [file normalize [file join [file dirname [info script]] ..]]
set sdc_func $project_root/constraints/kookaburra_func.sdc

# core clock period of the layout, in ps
# One layout serves two speed grades: 1.1 GHz (909 ps) and 1.2 GHz (833 ps). Synthesis and every stage time it at
# the faster grade's period, and sign-off judges it at both.
set implementation_period 833

# cells that layout must not add
# the *xp* and *x1p* cells have poor pin access, and each flop must keep a scan twin
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*
}

# floorplan
# the outline frozen at RTL freeze: die 210.384 x 133.920 um, core 3816 sites x 480 rows inside a margin
set core_sites 3816
set core_rows 480
set target_utilization 0.53
set aspect_ratio 1.6
set scan_growth 0.10
set hold_buffer_count 1350
set hold_buffer_master BUFx2_ASAP7_75t_R
set core_margin 2.16
set core_margin_top $core_margin
set macro_halo 2.0
set channel_histogram 10.8
set channel_child 14.4
set channel_bounds 21.6
set macro_group_gap 4.32
set tree_group_left 0.08
set histogram_centre 0.72
set child_columns 2
set child_pin_track_layer ""
set child_pin_track_offset {R0 0.030 MY 0.018}
set histogram_edge north

# spare cells
# The floorplan keeps spare_area_budget beside the expected hold buffers, and the spares stage stops if its cells
# take more. Every flop is to lie within spare_reach of a group.
set spare_area_budget 138
set spare_reach 20.0
set spare_tolerance 2.0
set spare_settle 1.0
set spare_units {u_scatter u_histogram u_lanes u_tree u_ingress}
set spare_control_bits 8
set spare_control_flops 16
set spare_gates {
  nand2 {NAND2x1_ASAP7_75t_R 2}
  nor2 {NOR2x1_ASAP7_75t_R 3}
  aoi21 {AOI21x1_ASAP7_75t_R 1}
  oai21 {OAI21x1_ASAP7_75t_R 1}
  inv {INVx1_ASAP7_75t_R 3}
  bufx2 {BUFx2_ASAP7_75t_R 1}
  bufx4 {BUFx4_ASAP7_75t_R 1}
  xor2 {XOR2x2_ASAP7_75t_R 1}
}
set spare_flops 2
set spare_flop_master SDFHx1_ASAP7_75t_R
set spare_clock_gate ICGx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_reset_master INVx2_ASAP7_75t_R

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_ports {rr_*}
set east_ports {st0_* st1_* st2_* st3_*}
# Each port keeps its place in release 1.1's abstract, so that a top built around that abstract takes the layout of
# either grade unchanged.
set pin_positions $project_root/flow/pin_positions.tcl

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set grid_layers {M8 M9}
set grid_m8_width 0.12
set grid_m8_spacing 0.15
set grid_m8_pitch 0.54
set grid_m8_offset 0.135
set grid_m9_width 1.12
set grid_m9_spacing 1.04
set grid_m9_pitch 4.8
set grid_m9_offset 1.0

# routing
set signal_layers M2-M7

# scan
set scan_chain_count 8
set asynchronous_ports {rst_n presetn}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# placement
set place_density 0.62
set place_seed 1

# clock tree
# M5 carries the clock wires. LVT buffers keep the insertion delay short without raising the SLVT share. The
# smaller buffers serve leaves with few sinks, which took a BUFx12 apiece while BUFx8 was the smallest offered.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
set clock_cluster_size 24
# an SRAM's clock buffer and pin wire at SS, a BUFx12 for one or two SRAMs (run r36: 61 and 11 ps)
set sram_clock_delay 70
# a port gate that clocks only SRAM pins, with the buffer beside it, ahead of their own buffers, at SS: 144 ps in
# all from its clock pin to the register files' pins
set sram_gate_delay 75
# SRAM clock pins further apart east to west take a buffer each
set sram_buffer_span 16
# SRAMs clocked ahead of their flops' mean, in ps at SS
# The write data inputs of child memories 2 and 3 missed the hold margin at FF by up to 14 ps before repair, 92
# inputs that took 478 hold cells, while their inputs had 49 and 59 ps of setup at SS and their outputs over 250 ps
# (run r40). An earlier clock moves input hold into input setup and gives the outputs the time.
set sram_clock_advance {
  u_tree.u_children.g_macro[2].u_macro 30
  u_tree.u_children.g_macro[3].u_macro 30
}

# repair after the tree
set setup_margin 5
set hold_margin 10
# constraints read again at global route once its wires have parasitics (1), or only with the database (0)
set route_port_budgets 0
# hold cells behind each west data input's port buffer, from the inputs' median miss of 21 ps at FF before repair
# (run r41), about 14 ps a cell
set west_hold_cells 2
# gates of the west input registers on a copy of the clock buffer that drives them (1), or left as the tree builds them
set west_clock_buffer 0

# routing ECO
# On the same routed layout, sign-off reads hold at FF below the layout tool's extraction by a gap that grows with
# the path: at most 3.1 ps at the 982 ends that the layout tool read under 20 ps, 4.8 ps under 40 ps, and up to
# 9.9 ps at SRAM inputs with 60 to 100 ps of slack (run r44, every end under 100 ps compared). The ECO keeps 7 ps,
# which covers the gap of the ends near it with 3.9 ps to spare. From the tree to the extraction, 99% of ends lost
# at most 4.7 ps of hold (run r40), which the stages' margin of 10 ps covers with the ECO's on top.
set eco_hold_margin 7

# routing
# Global routing keeps a share of each layer's tracks for the detailed router's own detours.
set clock_layers M4-M7
set routing_adjustment 0.25
set route_iterations 64
set route_seed 1

# fill
# Decap cells are left out, because cells added after routing can break spacing to its wires. Each gap takes a
# filler of its neighbours' threshold flavour, so all three are offered.
set filler_cells {}
foreach flavour {R L SL} { lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

# metal-only revision
# Changed nets are routed on the lowest signal layers, so that every mask from V3 and M4 up stays as it was.
set eco_signal_layers M2-M3

# derivative
# A derivative's own values (flow/NAME.tcl, named by FLOW_VARIANT) are read over these.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source $project_root/flow/$::env(FLOW_VARIANT).tcl
}
