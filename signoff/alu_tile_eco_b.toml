# Sign-off configuration of the ALU tile, revision ECO B
# Revision B carries ECO A and ECO B. Run it from the patched copy (make
# eco-b-source), so that design.json and every source, bench and case path
# name the revision's files.
include = "signoff/alu_tile.limits.toml"
design = "design.json"
patience = 4

# The copy stands in build/eco_b/src, two folders below the flow's results
# and the built views
[vars]
results = "../../flow/results/asap7/alu_tile"
views = "../../views/eco_b"

[files]
synth = "$results/eco_b/1_2_yosys.v"
odb = "$results/eco_b/6_final.odb"
gds = "$results/eco_b/6_final.gds"

# The ECO script edits the routed database of revision A. Macro placement, pins
# and the clock tree stay as they are. The five flag registers are the only new
# sinks, each on an existing clock leaf of the configuration port.
[frozen]
start = "$results/eco_a/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["*saturation_flags*"]
reason = "ECO B adds five sticky saturation flag registers on existing clock leaves, and their set logic in the ALUs"

# ECO budget
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved_pct"
value = "100 * cells_moved / placed_cells"
max = 1.0

# Committed hand-off views, rebuilt by make views VIEWS_REVISION=eco_b
[[rebuilt]]
committed = "views/eco_b/alu_tile.lef"
built = "$views/alu_tile.lef"

[[rebuilt]]
committed = "views/eco_b/alu_tile_func.sdc"
built = "$views/alu_tile_func.sdc"

[[rebuilt]]
committed = "views/eco_b/alu_tile_shift.sdc"
built = "$views/alu_tile_shift.sdc"

[[rebuilt]]
committed = "views/eco_b/alu_tile_slow.lib"
built = "$views/alu_tile_slow.lib"

[[rebuilt]]
committed = "views/eco_b/alu_tile_typ.lib"
built = "$views/alu_tile_typ.lib"

[[rebuilt]]
committed = "views/eco_b/alu_tile_fast.lib"
built = "$views/alu_tile_fast.lib"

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
