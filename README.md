# alu_tile

`alu_tile` is a reconfigurable ALU tile for the baseband SoC of an O-RAN radio
unit, built as one flat ASAP7 block at 983.04 MHz. A sequencer steps a
256-instruction program whose instructions index four decoder tables. The
tables configure five ALUs with 16x16 multipliers and 40-bit accumulators, ten
register files, ten 256x32 data memories with their own address generators and
a full 17-source, 22-destination crossbar. Two pairs of 32-bit valid/ready
lanes carry the sample streams, and a 16-bit register ring on its own 100 MHz
clock loads programs and tables and reads status.

<img src="doc/images/routed.png" alt="Routed tile" width="120">

The routed tile, north up (`make picture`, scripts/gds_picture.py, on the fixed GDS of run 017):
M3 to M5 in blues, M6 orange, M7 red and the M9 supply straps grey. The M7
supply straps stand every 10.8 um among the M7 wire over the middle of the
tile, and the SRAM columns lie along the long edges.

## Targets and results

Figures of the base come from run 017 (records in runs/): one `make signoff
FLOW_THREADS=12 THREADS=5 REVISIONS=` of commit 412afb5, from a fresh clone
and an empty build folder, which built every stage to GDS, ran the fix stage,
gave **SIGNOFF PASS** with `signoff run signoff/alu_tile.toml`, and passed the
project's own checks (the make's exit status: see Status). Its databases are identical, byte for byte, to those of
run 011 up to detailed routing, and the sign-off figures equal those of run
012 on run 011's fixed database. Timing uses wires extracted from the routed
database. The SRAM macros have only a typical timing view and no power
model, so every timing, power and IR figure that involves them is an
estimate. Run 018 (commit bd9e11b, a fresh clone whose build folder kept
run 017's base stages by their content hashes) signed off the base again with
`signoff run signoff/alu_tile.toml --release` (**SIGNOFF PASS**, the same
figures), and built revision A on the fixed base with the ECO scripts of that
commit; its column comes from `signoff run signoff/alu_tile_eco_a.toml
--release` on that build (**SIGNOFF PASS**). Revision B is not built: its
routing rounds did not converge in run 018 (see Status), so the table has no
column for it.

| Target | Specification | Base, fixed (runs 017 and 018) | Revision A (run 018) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS in run 017 and with `--release` in run 018: 28 passed; not applicable: lock (the runs' clones lay outside the checkout; `--only lock` in the checkout passes), frozen, antenna, rebuilt, levels, faults | PASS with `--release`: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults |
| Core clock at SS, 5% OCV, 30 ps uncertainty | 983.04 MHz (1017.25 ps) | func: +23.1 ps worst setup slack at SS (TT +226.4, FF +290.7); shift: +781 ps | func: +23.1 ps at SS (TT +226.5, FF +290.7); shift: +781.3 ps |
| Hold at SS, TT and FF | no violation | func: +34.4, +20.2, +8.6 ps; shift: +11.9, +12.5, +8.6 ps | func: +34.4, +20.2, +8.7 ps; shift: +12.0, +12.5, +8.7 ps |
| EX5 write-back reserve at SS | at least 100 ps (doc/spec.rst, Pipeline) | +124.4 ps on the fixed database with its own extraction (`make ex5-reserve`) | spent by ECO A: its result registers carry the ordinary 30 ps of uncertainty, and the worst setup path above is the base's |
| Slew, capacitance, fanout | within Liberty's limits | pass (the fix stage repairs the one slew pin that the routed database has, runs/011) | pass (the fix stage found no slew, setup or hold repair to make) |
| Standard cells | about 50,000 (an estimate) | 67,458 synthesized, 71,484 placed (10,264 um2) | 67,528 synthesized from revision A's RTL; ECO A added 100 cells and moved 0 of 71,584 placed |
| `TABLE_DEPTH` | 4 to 16 | 10, set by the FFT-256 program's 10 address generation entries (run 001) | 10 |
| Outline | 4:1 at 46% starting utilization, die at most 31,200 um2 | die 88.02 x 352.08 um (30,990 um2), core 85.32 x 349.38 um, 45.99% | unchanged (frozen check passes) |
| Final utilization | (no limit) | 47.9% with taps | 47.9% with taps |
| SLVT share | at most 28% of cells | 0.47% (337 cells, `make check-layout`) | 0.47% (337 cells, `make check-layout`) |
| Global-route overflow | none | 0, 25.0% of the tracks used | (the ECO routes its 200 nets and 21 released ones, runs/018) |
| Detailed route | no violation, M2 to M7 | routing check passes; 507 mm of wire and 791,852 vias | routing check passes; 508 mm of wire and 793,454 vias |
| DRC | no violation | 0 markers judged, in 65 of 324 windows | 0 markers judged, in 65 of 324 windows |
| LVS | match | passes | passes |
| Static IR drop | at most 2% per rail | 0.71% on VSS (5.0 mV), 0.57% on VDD (estimate) | 0.71% (5.0 mV) on the worse rail (estimate) |
| Power, FFT workload | (no limit) | 71.1 mW, 46.9 mW of it the SRAMs' stated power (estimate) | 71.1 mW (estimate) |
| Clock tree | SRAM clock pins about 50 ps early | clk latency 464 ps at SS, register skew 113 ps; SRAM pins 38 ps before the register mean at SS (estimate) | clk latency 464 ps at SS, register skew 112 ps (tree unchanged) |
| Port registers | budgets from the mean arrival | port skew 41 ps (signoff clocks check passes) | port skew 40 ps (signoff clocks check passes) |
| FFT-256 throughput | `fft256_cycles` at most 1,120 | 1,088 | 1,088 |
| Read-to-write latency | at most 9 cycles | 7 | 7 |
| Bench on the RTL | every run passes | 16 of 16 items | 16 of 16 items, on revision A's RTL and cases |
| Gate-level bench | passes on the final netlist | 24 of 24 items | 24 of 24 items |
| Equivalence, RTL match, structure, crossings | pass | pass on the final netlist | pass on the final netlist against revision A's RTL |
| Mutants | 85% of 30, 70% of 20 in control logic | 100%, 95% | 100%, 95% |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% |
| Scan | about 16 chains, ring domain on its own | 16 chains (15 of 647 or 648 flops on clk, 117 on ring_clk); the shift simulation passes on every chain of the fixed netlist with no SRAM enabled or changed | 16 chains, unchanged (ECO A adds no flop); the shift simulation passes on every chain |
| Four-state reset | no output unknown after reset | passes | passes on revision A's RTL |


## Status

**The base tile is signed off**: one `make signoff` of commit 412afb5 from
an empty build folder (run 017) built the tile, ran the fix stage and gave
SIGNOFF PASS with `signoff run signoff/alu_tile.toml`, and the project's own
checks passed on the same database (four-state reset, scan shift,
check-layout, clock reports at SS and FF, EX5 reserve). signoff/pending is
empty. The run reproduced run 011's databases byte for byte up to detailed
routing and the figures of run 012's sign-off. The make itself ended with an
error, because its last step counted the verdicts of the two revisions that
`REVISIONS=` leaves out as missing; that step is corrected (runs/017) and the
run was not repeated. It took 6 hours 12 minutes on this machine, of which
3 hours 39 minutes were detailed routing on 12 threads (9,589 s in run 011 on
the machine of that day).

**Revision A is signed off**, with the release bars: in run 018, `make
eco-a` built it on the fixed base with the ECO scripts of commit bd9e11b, and
`signoff run signoff/alu_tile_eco_a.toml --release` from its patched copy
gave SIGNOFF PASS (29 passed; not applicable: lock, antenna, rebuilt,
levels, faults). ECO A added 100 cells and moved none; equivalence against
revision A's RTL passes; its worst setup slack is +23.1 ps at SS and its
worst hold slack +8.7 ps at FF; its IR drop is 0.71% (5.0 mV). The figures
equal run 014's, which used the scripts of commit 7f5e7be. The make's
project checks passed on it (four-state reset on its RTL, scan shift with every SRAM held, check-layout with the same 16 chains, clock reports at SS and FF). `make views VIEWS_REVISION=eco_a`
wrote its views in 658 s. The lock check is not applicable from the patched
copy, which lies outside the checkout; the base's runs compare the same,
unchanged limits file.

**Hand-off views are kept in the project.** The abstract views that a chip
integrator takes, the LEF, the SDC of each mode and the Liberty models at
SS, TT and FF, are committed for the base in views/fixed and for revision A
in views/eco_a (735 kB each), each file headed by the make target and
script that wrote it. `make views` wrote them from run 017's fixed database
and run 018's revision A database, in 824 s and 865 s side by side, and every
sign-off configuration holds them to a fresh `make views` through its
rebuilt check: `signoff run signoff/alu_tile.toml --only rebuilt` passes on
the base and from revision A's patched copy, and fails when one Liberty
value moves by 1.4% or one line of the LEF or an SDC header changes.
`make signoff` now builds each configuration's views before its sign-off
run, a change tried only with stand-in commands so far. Revision B's views
are missing until it is built, so its configuration fails the rebuilt check
until then. GDS, netlist, SPEF and databases stay in the build folder.

**Revision B is not built.** In run 018 the ECO script placed its five flags
before five different free-running flops and added 150 cells (118 of the
patch, 32 hold buffers), moving none, with +134.2 ps setup and +3.6 ps hold
slack on the patch's paths before routing. The routing of its 242 touched
nets did not converge there: the routing session held every other net as
special wiring, against which the router applies no end-of-line or corner
rule, and each round that released the nets of a marker rerouted them in
whole, so the next round's markers lay on other held nets (27, 6, 5, 8 and 8
markers, runs/018). Run 020 changed the method (flow/eco_route.tcl): a net
named by a marker stays an ordinary routed net without guides, which the
router must respect and cannot move, and a net that still shorts a touched
net gets its guides back so that the router reroutes only its part inside a
marker's window. Two probes that left every net, or every net near the
touched ones, as an ordinary routed net took 66 and 44 minutes for the
router's first pass over the die at up to 30 GB, and were stopped (runs/020).
On run 018's patched database the rounds of the new method brought the
markers that the router's check finds on touched nets from 23 after round 3
to 2 after round 5 and 1 after round 6, with 11 to 23 minutes of routing and
about 11 minutes of checking a round. The last one, an M2 corner spacing
between ex5_pack[0] and a neighbouring net in ALU 4, has the same box after
rounds 3, 5 and 6 and was never reported by the routing session, so the
rounds stop there and the routing has not converged.
Revision B therefore has no sign-off run, no own checks and no views yet, and
whether its five flags lengthen five different chains is still not known.

**Release 1.0 has not been made.** The base and revision A pass the release
bars; revision B is not built. One `make signoff` of all three from an empty
folder would take about 8.5 hours on this machine (the base alone took 6
hours 12 minutes in run 017, of which 3 hours 39 minutes were detailed
routing), more than a working session, and run 018 kept the base's stages of
run 017 instead. The sign-off command takes `--release` and `--record` only
in separate runs, so revision B, once built, needs a `--record` run and its
rows in runs/signoff.csv before its `--release` run.

**The base was rebuilt on a new machine (run 022).** The build folder of
runs 017 to 021 was lost with the machine that held it, so no revision
database exists at this commit. `make fix FLOW_THREADS=12` of commit d62c47d
from an empty folder rebuilt run 017's databases byte for byte through the
clock tree and again after detailed routing, with the same router counts.
This machine runs the same steps 2.4 to 2.7 times faster: detailed routing
took 1 hour 18 minutes against 3 hours 39 minutes. A release run would
therefore take about 4 to 4.5 hours here by the stage times of runs/021, an
estimate that no whole run has measured. A second build of the same commit
with one site of padding on each side of every cell (runs/022) cut the
router's first-pass markers by only 4% (21,283 against 22,233) but converged
faster, in 57 minutes, and kept every flow figure. It is not taken into the
base, because the base would need to be signed off again.

Closed at this commit:

- The specification, interface, kernels and design review (DR1 to DR16).
- The bit-exact reference model and 18 generated test cases.
- The full-size RTL, frozen at commit 7edea9e and changed after freeze for the
  reasons in doc/spec.rst (RTL freeze).
- Timing at every corner in both modes, slew, IR drop, DRC, routing and every
  other sign-off check on the base (run 017, one `make signoff` from an
  empty build folder).
- The power grid with straps on every layer from M5 to M9, each pair of
  layers joined at its own cut pitch (doc/spec.rst, Power grid).
- The fix stage inside `make fix` and `make signoff`: it repairs slew, setup
  and hold on extracted wires, routes only the changed nets with every other
  net held, copies the routed wires into the routed database (which keeps its
  hierarchy and net names), checks them with the router's own rules, and
  routes again in rounds where a marker remains (runs/012, runs/014).
- `make ex5-reserve` (+124.4 ps on the base), `make scan-shift` with the SRAM
  enable check, and the static IR check before the tree.
- ECO A and ECO B as patches in eco/, each passing the bench on its patched
  copy, and the ECO scripts flow/eco_a.tcl and flow/eco_b.tcl with their
  patch netlists; doc/integration.rst for chip integration.
- CI (`make ci`, the test command of .ci/run) took 18 minutes 20 seconds on
  this machine with nothing else running (run 012 at commit f4efced): all 9
  steps passed, the placement path took 17.7 minutes (place 913 s, early
  sign-off 153 s, floorplan check 14 s) beside the function checks (1,080 s).
  It places without timing-driven global placement and without the repair
  after placement, in a build folder of its own. `.ci/run` as a whole, with
  its installs, was not timed here.

Open:

- Revision B: not built, signed off or handed off. Its routing rounds
  (flow/eco_route.tcl, runs/020) left 1 marker on a touched net after six
  rounds, one that the routing session never reports. The router's check of the saved wires also reports markers that
  the routing session did not, one of them an M2 short against a held wire,
  for which no cause was found, and 13 markers between touched nets only,
  which are left to the sign-off command's routing check.
- Release 1.0: not made. `signoff run --release` passes on the base and on
  revision A (run 018). By the stage times of runs 017 and 018, one `make
  signoff` of all three from an empty build folder took about 10.5 hours on
  the machine of those runs (runs/021) and would take about 4 to 4.5 hours on
  the present one (runs/022, an estimate). Revision B must converge first.
- After the first pass of detailed routing, 58% of the markers lie on M2, at
  pin access. Cell padding removed only 4% of them (runs/022), so abutting
  cells are not their main cause. After the second pass, 560 of the 581 M3
  spacing markers are against the supply's M3 pads of the M2 to M5 stacks.
- Revision A keeps the routing rounds of run 018 (the fix stage's, which
  reroute the nets of each marker in whole). It converged with them in five
  rounds; the method of revision B was not tried on it.
- `make signoff` now builds each revision's views before its sign-off run.
  Only stand-in commands have run that order; no whole `make signoff` has.
- The router's own check reports markers between untouched nets around the
  routed nets of the fix stage and the ECOs (274 distinct markers in the 18
  tiles of the base's fix stage, 164 around ECO A's nets, including the one
  between two of ECO A's patch nets). They are not in the layout: the check
  splits its box into workers of 7 by 7 gcells and checks each on its own,
  every one of these markers lies within 18 nm of such a worker's edge, and
  all of them disappear, with others appearing at the new edges, when the
  gcell grid is moved (runs/019). No marker place has metal below the
  LEF's spacing or width. Where a place lies in a window that the sign-off
  DRC deck judged, the deck reported nothing there on M2, M3 or M5, and on
  M4 it reported M4.S.5 where two wire ends on adjacent tracks overlap by
  1 nm. That is a real break of the kit deck's rule, which the sign-off
  command counts among a stock block's classes (2,630 M4.S.5 markers in the
  base's judged windows) and does not judge.
- The clk registers spread over 113 ps at SS and the tree needed 1,646 hold
  buffers, against the aims of 60 ps and 1,000 (runs/011).
- Detailed routing took 153 minutes on 12 threads in run 011 and 219 minutes
  in run 017 on this machine, with the same passes and the same result.
- The clk trunk has double spacing at the default width and runs from M4 up,
  where the plan names double width on M6 and M7 (run 008).
- The DRC deck runs on 65 of the 324 windows of 10 um. That is the sign-off
  command's own sampling rule for a die this size (36 windows or a fifth of
  them, whichever is more), so markers outside the sampled windows are not
  seen.
- The cell count is 35% above the planned 50,000 (67,458 synthesized), which
  the specification calls an estimate.
- One mutant survives: the reset term of the control clock gate, which only
  a reset shorter than the specified three cycles can show. The gate is closed
  only while the tile is frozen, and the freeze clears at the first clock edge
  of a core reset, so the mutant's gate skips that one edge. `make
  mutant-proof` proves by k-induction, on a miter of alu_tile and the mutant
  with a core reset held for three cycles, that every register behind the
  control clock ends up related in both (equal, with a lane slot's codes only
  while its write bit is set and the repeat count only while a repeat is
  active) and that the control domain's outputs differ
  only in the cycle after the skipped edge, which lies inside the core reset.
  The proof keeps only that domain. The slices, lanes, configuration port and
  program memory are free inputs shared by both copies, so that they ignore
  the control outputs of that one cycle rests on reading the RTL (each of them
  applies the core reset in it), not on the proof. The proof assumes scan_en
  at 0 and models each kit clock gate as a clock enable. With a one-cycle
  reset it fails with a counterexample.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and `signoff`, the
sign-off command that judges every result. Only a `SIGNOFF PASS` verdict from
`signoff run` counts as signed off: signoff/alu_tile.toml for the base,
signoff/alu_tile_eco_a.toml and signoff/alu_tile_eco_b.toml, run from their
patched copies (`make eco-a-source`, `make eco-b-source`), for revisions A
and B.

Link `build/` to a folder outside the checkout before the first run, for
example `ln -s /var/cache/alu_tile/build build`, because the flow's databases
are large. Each flow stage is redone when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, test cases, four-state reset check, testbench with coverage and mutants, synthesis through placement, early sign-off and the floorplan check |
| `make signoff` | The flow from a clean build to GDS and the fix stage, revisions A and B each with its fix stage, the three `signoff run`s side by side (base on the fixed database, each revision from its patched copy), and the project's own checks on all three; `REVISIONS=` signs off the base alone, `SIGNOFF_ARGS` adds `--release` or `--record` (the command takes them only in separate runs), `FLOW_THREADS` (12 for the recorded runs) and `ECO_THREADS` (8) pin the flow's threads |
| `make model` | Reference model self-test against numpy |
| `make cases` | Regenerates tests/cases/ and holds it to the committed copy |
| `make lint` | Verilator lint of the RTL |
| `make bench`, `make function` | The testbench runs on the RTL through `signoff`, and with coverage and mutants |
| `make fourstate` | Four-state Icarus simulation: no output unknown after reset |
| `make mutant-proof` | Formal proof (SymbiYosys, about 30 s) that the surviving mutant matches the RTL in the control clock domain after a core reset of `FORMAL_RESET_CYCLES` cycles (3); it fails on an undecided proof, a missing tool or a time-out |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | The flow stages, each from the previous database; `finish` also writes the GDS |
| `make fix` | Timing repair on the routed database with extracted wires, reroute of the touched nets in rounds checked by the router's own rules, and its own final report and GDS |
| `make picture` | The routed layout picture, doc/images/routed.png, from the final GDS |
| `make views`, `make views-all` | Hand-off views of one revision (`VIEWS_REVISION=fixed`, `eco_a` or `eco_b`) or of all three, into build/views/: GDS, SPEF, LEF, netlist, SDC by mode, Liberty by corner, each corner in a session of its own |
| `make views-update` | Copies one revision's LEF, SDC and Liberty views from build/views/ into views/, where the sign-off command's rebuilt check holds them |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | The placed design against the floorplan and scan targets |
| `make check-layout` | The final database against the SLVT share, utilization, pin edges and layers and the scan chains |
| `make clock-report` | Clock insertion, skew, SRAM clock offset and port-register skew, one corner per session |
| `make scan-shift` | Shifts a random sequence through every scan chain of the final netlist in Icarus, with every SRAM held disabled and unchanged |
| `make ex5-reserve` | Setup slack at SS with extracted wires of every path through a narrowing into an ALU result register, against the 100 ps reserve |
| `make eco-a-source` | Copies the tree to build/eco_a/src and applies the ECO A patches (rounding half to even) |
| `make eco-a-model`, `make eco-a-bench` | Model self-test and testbench on the patched copy, the testbench through signoff/alu_tile_eco_a.toml |
| `make eco-a-synth`, `make eco-a-patch`, `make eco-a` | Revision A's netlist, the half-to-even carry-in synthesized alone, and revision A: the ECO script on the fixed base, routing of the touched nets, then the fix stage, report and GDS |
| `make eco-b-source` | Copies the tree to build/eco_b/src and applies the ECO A patches, then the ECO B patches (sticky saturation flag per ALU) |
| `make eco-b-model`, `make eco-b-bench` | Model self-test and testbench on the revision B copy, the testbench through signoff/alu_tile_eco_b.toml |
| `make eco-b-synth`, `make eco-b-patch`, `make eco-b` | Revision B's netlist, the saturation flags synthesized alone (eco/eco_b/saturation_flags.sv), and revision B: the ECO script on revision A, routing, the fix stage, report and GDS |

## Repository

| Folder | Contents |
|---|---|
| doc/ | Specification (spec.rst), interface (interface.rst), chip integration (integration.rst), kernels, design review |
| model/ | Bit-exact reference model and kernel generators |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Self-checking testbench, the four-state check and the SRAM simulation models |
| tests/cases/ | Test cases generated by the model |
| flow/ | Constraints, flow settings by stage and the flow hooks |
| scripts/ | Project checks, `make signoff` and the CI steps |
| eco/ | RTL, model, case, testbench and document patches of each ECO, applied to a copy |
| signoff/ | Sign-off configuration, the specification's limits and open items (pending) |
| views/ | Abstract hand-off views of the base (fixed) and each revision, written by `make views` |
| runs/ | Table of runs and records of the runs that decided something |
