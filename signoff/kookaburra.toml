include = "signoff/kookaburra.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/kookaburra.v"
def = "build/final/kookaburra.def"
gds = "build/final/kookaburra.gds"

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
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
