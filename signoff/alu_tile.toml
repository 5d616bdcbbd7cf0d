# Sign-off configuration of the ALU tile
include = "signoff/alu_tile.limits.toml"
design = "design.json"
patience = 4

# The fix stage's database, which is the routed one when nothing needed repair
[files]
synth = "build/flow/results/asap7/alu_tile/base/1_2_yosys.v"
odb = "build/flow/results/asap7/alu_tile/fixed/6_final.odb"
gds = "build/flow/results/asap7/alu_tile/fixed/6_final.gds"

# Committed hand-off views, rebuilt by make views VIEWS_REVISION=fixed
[[rebuilt]]
committed = "views/fixed/alu_tile.lef"
built = "build/views/fixed/alu_tile.lef"

[[rebuilt]]
committed = "views/fixed/alu_tile_func.sdc"
built = "build/views/fixed/alu_tile_func.sdc"

[[rebuilt]]
committed = "views/fixed/alu_tile_shift.sdc"
built = "build/views/fixed/alu_tile_shift.sdc"

[[rebuilt]]
committed = "views/fixed/alu_tile_slow.lib"
built = "build/views/fixed/alu_tile_slow.lib"

[[rebuilt]]
committed = "views/fixed/alu_tile_typ.lib"
built = "build/views/fixed/alu_tile_typ.lib"

[[rebuilt]]
committed = "views/fixed/alu_tile_fast.lib"
built = "build/views/fixed/alu_tile_fast.lib"

# One SDC serves both modes, and SIGNOFF_MODE picks the clocks, the budgets and
# the scan enable's case analysis. The shift mode adds the scan protocol's
# constant resets.
[[mode]]
name = "func"
sdc = ["flow/alu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/alu_tile.sdc", "flow/alu_tile_shift.sdc"]

# Scan chains are stitched after global placement, and the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# Clock-domain crossings
# The ring node and the configuration port pass one request at a time by a
# four-phase handshake. Request and acknowledge cross through two-flop
# synchronizers, and each side holds its words from before it raises its
# signal until the other side's answer returns, so the words are taken only
# under the synchronized signal.
[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_ring.request"]
reason = "handshake request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_extension", "u_ring.request_data", "u_ring.request_address"]
reason = "request words held by the ring node while its request is raised, taken by the port on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.answer_data", "u_config.answer_done"]
reason = "answer words held by the port while its acknowledge is raised, taken by the ring node on the synchronized acknowledge"

# Resets
# Each reset is synchronized to the clock of each domain that it reaches, on
# both edges, and applied synchronously.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, synchronized to clk on both edges and applied synchronously"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset, synchronized to ring_clk and to clk on both edges and applied synchronously"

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
