include = "signoff/kookaburra.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/kookaburra.v"
def = "build/eco/final/kookaburra.def"
gds = "build/eco/final/kookaburra.gds"

# The metal-only revision against the full-size block's base layers (issue 0x03) as make rebuilds them. The changed nets are routed
# on M2 and M3, with M1 and V1 for pin access, so every mask from V3 up stays as it was.
[frozen]
start = "build/final/kookaburra.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the metal revision changes only the wiring of the nets that its patch reconnects, on spare cells and the revision ties of the base layers"

[[mode]]
name = "func"
sdc = ["constraints/kookaburra_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kookaburra_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after floorplan and placement"

[power]
mode = "func"
workload = "test=workload,cases=cases"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# feed points written by scripts/bump_sites.py from build/floorplan/grid.def
sources.VDD = [["M9", 5.320, 16.960], ["M9", 5.320, 66.960], ["M9", 5.320, 116.960], ["M9", 53.320, 16.960], ["M9", 53.320, 66.960], ["M9", 53.320, 116.960], ["M9", 106.120, 16.960], ["M9", 106.120, 66.960], ["M9", 106.120, 116.960], ["M9", 154.120, 16.960], ["M9", 154.120, 66.960], ["M9", 154.120, 116.960], ["M9", 206.920, 16.960], ["M9", 206.920, 66.960], ["M9", 206.920, 116.960]]
sources.VSS = [["M9", 31.960, 16.960], ["M9", 31.960, 66.960], ["M9", 31.960, 116.960], ["M9", 79.960, 16.960], ["M9", 79.960, 66.960], ["M9", 79.960, 116.960], ["M9", 127.960, 16.960], ["M9", 127.960, 66.960], ["M9", 127.960, 116.960], ["M9", 180.760, 16.960], ["M9", 180.760, 66.960], ["M9", 180.760, 116.960]]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and is read only by the two-flop core reset synchronizer, whose output core_rst resets the core"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.meta"]
modes = ["func"]
reason = "presetn is asynchronous to pclk and is read only by the two-flop APB reset synchronizer, whose output apb_rst resets the pclk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_apb.req"]
to = ["u_registers.u_core.u_sync.meta"]
reason = "start request of the four-phase handshake, a level held until the core acknowledges, taken into clk by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_core.ack"]
to = ["u_registers.u_apb.u_sync.meta"]
reason = "acknowledge of the four-phase handshake, a level held until the request falls, taken into pclk by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_core.core_ready", "u_registers.u_core.core_active"]
to = ["u_registers.u_apb.u_sync.meta"]
reason = "core status levels, each read on its own as a status bit and a start check, taken into pclk by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_apb.pass_q", "u_registers.u_apb.n_q", "u_registers.u_apb.s_q", "u_registers.u_apb.p_q", "u_registers.u_apb.pcount_q", "u_registers.u_apb.chunk_q", "u_registers.u_apb.key_base_q", "u_registers.u_apb.alt_base_q", "u_registers.u_apb.table_base_q", "u_registers.u_apb.node_base_q", "u_registers.u_apb.counter_base_q", "u_registers.u_apb.min_x_q", "u_registers.u_apb.min_y_q", "u_registers.u_apb.min_z_q", "u_registers.u_apb.scale_q"]
to = ["u_registers.u_core.pass_number", "u_registers.u_core.desc_*"]
reason = "the descriptor is held in pclk registers, which refuse writes while busy, from before the request rises until the acknowledge returns, and the core captures it only on the synchronized request; START is refused while the core is active, so the request rises only with the core idle, which captures it within three clk cycles, before the next pclk edge at which an APB reset could clear it"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_core.result_error", "u_registers.u_core.result_root_valid", "u_registers.u_core.result_root_ref", "u_registers.u_core.result_root_bounds", "u_registers.u_core.result_stray"]
to = ["u_registers.u_apb.error", "u_registers.u_apb.irq_status", "u_registers.u_apb.root_valid", "u_registers.u_apb.root_ref", "u_registers.u_apb.root_bounds", "u_registers.u_apb.stray"]
reason = "the results are written a cycle before the acknowledge rises and held until the next pass ends, through a core reset too, and the pclk side takes them only on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words and byte lanes are chosen by pstrb, so the byte offset of paddr is not decoded"

[[extra_bench]]
top = "kookaburra_gating_tb"
files = ["build/eco/src/tb/kookaburra_tb.sv", "tb/kookaburra_gating_tb.sv"]
plusargs = ["+test=quarter +cases=build/eco/src/tests/cases"]

[[rebuilt]]
committed = "views/kookaburra.lef"
built = "build/eco/views/kookaburra.lef"

[[rebuilt]]
committed = "views/kookaburra_ss.lib"
built = "build/eco/views/kookaburra_ss.lib"

[[rebuilt]]
committed = "views/kookaburra_tt.lib"
built = "build/eco/views/kookaburra_tt.lib"

[[rebuilt]]
committed = "views/kookaburra_ff.lib"
built = "build/eco/views/kookaburra_ff.lib"

[[rebuilt]]
committed = "views/kookaburra_shift_ss.lib"
built = "build/eco/views/kookaburra_shift_ss.lib"

[[rebuilt]]
committed = "views/kookaburra_shift_tt.lib"
built = "build/eco/views/kookaburra_shift_tt.lib"

[[rebuilt]]
committed = "views/kookaburra_shift_ff.lib"
built = "build/eco/views/kookaburra_shift_ff.lib"

# Release 1.1 brings the standard cells' power in the sort window 15% below release 1.0.1's (17.25 mW by sign-off,
# 35.65 mW in all with 18.40 mW on the SRAMs): 18.40 + 0.85 x 17.25 mW.
[[goal]]
figure = "power_mw"
max = 33.06
