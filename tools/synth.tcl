# gatesyn tools/synth.tcl TOP OUT_DIR SDC FILES..
lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macros [expr {[info exists env(MACRO_MASTERS)] ? $env(MACRO_MASTERS) : {fakeram7_256x32 fakeram7_128x64 fakeram7_64x256}}]
file mkdir $out_dir

set_thread_count 8

# libraries, slow corner
# the first library sets the units (ps, fF), so the SRAMs come last
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# only flops with a scan twin are mapped (DFFHQN to SDFH), and the one clock gate is ICGx1 in RVT
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers keep their names and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The FP32 subtracters, compares and counts that the RTL writes out by hand are built anew as the operators they
# compute. Placed, this left 2 failing register groups of 19 and cut TNS from -14.6 ns to -3.4 ns (run r11).
set_design_rules -rebuild all

# clock gates
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_rtl -top $top {*}$sources
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $sdc

# revision ties
# Both tie cells of each revision bit stay, the unread one too, and the bit's net is not merged into the read logic,
# so that the metal revision can move the bit from one to the other.
set revision_ties {}
set revision_nets {}
for {set k 0} {$k < 8} {incr k} {
  lappend revision_ties u_registers.u_apb.u_revision.g_bit\[$k\].u_high u_registers.u_apb.u_revision.g_bit\[$k\].u_low
  lappend revision_nets u_registers.u_apb.revision\[$k\]
}
set_dont_touch [concat $revision_ties $revision_nets]

# High effort lost 335 ps on the first integrated RTL (run r03) and gained 144 ps on the finished one (run r14).
synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks > $out_dir/worst_path.txt
write_register_record $out_dir/registers.tsv
