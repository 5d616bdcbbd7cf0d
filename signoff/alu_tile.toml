# Sign-off configuration of the ALU tile
include = "signoff/alu_tile.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/alu_tile/base/1_2_yosys.v"
odb = "build/flow/results/asap7/alu_tile/base/6_final.odb"
gds = "build/flow/results/asap7/alu_tile/base/6_final.gds"

# One SDC serves both modes, and SIGNOFF_MODE picks the clocks, the budgets and
# the scan enable's case analysis.
[[mode]]
name = "func"
sdc = ["flow/alu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/alu_tile.sdc"]

# Scan chains are stitched after global placement, and the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# Project simulation models with a plain write (design review DR5)
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# Sustained FFT-256 section of the workload
[power]
mode = "func"
workload = "test=fft_workload"
from_ns = "fft_active_from_ns"
to_ns = "fft_active_to_ns"
