# Sign-off configuration of the ALU tile
include = "signoff/alu_tile.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/alu_tile/base/1_2_yosys.v"
odb = "build/flow/results/asap7/alu_tile/base/6_final.odb"
gds = "build/flow/results/asap7/alu_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/alu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/alu_tile_shift.sdc"]

# Project simulation models with a plain write (design review DR5)
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[power]
mode = "func"
workload = "test=fft_workload"
