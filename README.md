# alu_tile

`alu_tile` is a reconfigurable ALU tile for the baseband SoC of an O-RAN radio
unit, built as one flat ASAP7 block at 983.04 MHz. A sequencer steps a
256-instruction program whose instructions index four decoder tables. The
tables configure five ALUs with 16x16 multipliers and 40-bit accumulators, ten
register files, ten 256x32 data memories with their own address generators and
a full 17-source, 22-destination crossbar. Two pairs of 32-bit valid/ready
lanes carry the sample streams, and a 16-bit register ring on its own 100 MHz
clock loads programs and tables and reads status.

<img src="doc/images/routed.png" alt="Routed tile, base" width="120"> <img src="doc/images/routed_eco_b.png" alt="Routed tile, revision B" width="120">

The routed tile, north up (`make picture`, scripts/gds_picture.py): left the
base from the fixed GDS of run 017, which every later build has made again
with the same shapes, right revision B from its GDS of run 029 (`make picture
PICTURE_REVISION=eco_b`, commit d7ed41c), which run 032's GDS draws again
byte for byte. M3 to M5 in blues, M6 orange, M7 red
and the M9 supply straps grey. The M7 supply straps stand every 10.8 um among
the M7 wire over the middle of the tile, and the SRAM columns lie along the
long edges. The ECOs' few hundred cells and nets do not show at this scale.

## Targets and results

Figures come from run 032 (records in runs/), one `make signoff
SIGNOFF_ARGS=--release FLOW_THREADS=12 ECO_THREADS=8 THREADS=5` from an
empty build folder in a clean checkout of commit edb0dc0, and those of the
ECO B patch block's port bench from run 031 (commit 188495c). Run 032 gave
SIGNOFF PASS with the release bars at all three levels, the base, revision A
and revision B, and every own check passed (EX5 reserve, utilization, SLVT
share, clock tree, scan shift and four-state reset on each level, and the
patch block's port bench). It built the three routed databases byte for byte
equal to those of run 030 (SHA-256 in runs/032).
Timing uses wires extracted from the routed database. The SRAM macros
have only a typical timing view and no power model, so every timing, power
and IR figure that involves them is an estimate.

| Target | Specification | Base, fixed (run 032) | Revision A (run 032) | Revision B (run 032) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS with `--release` in the checkout: 30 passed; not applicable: frozen, antenna, levels, faults | PASS with `--release` from its patched copy: 30 passed; not applicable: lock, antenna, levels, faults | PASS with `--release` from its patched copy: 30 passed; not applicable: lock, antenna, levels, faults |
| Core clock at SS, 5% OCV, 30 ps uncertainty | 983.04 MHz (1017.25 ps) | func: +23.1 ps worst setup slack at SS (TT +226.4, FF +290.7); shift: +781 ps | func: +23.1 ps at SS (TT +226.5, FF +290.7); shift: +781.3 ps | func: +5.7 ps at SS, from the core reset's synchronizer into lane input 0 (TT +190.5, FF +257.4); shift: +781.9 ps |
| Hold at SS, TT and FF | no violation | func: +34.4, +20.2, +8.6 ps; shift: +11.9, +12.5, +8.6 ps | func: +34.4, +20.2, +8.7 ps; shift: +12.0, +12.5, +8.7 ps | func: +33.2, +19.9, +6.3 ps; shift: +12.2, +13.3, +6.3 ps |
| EX5 write-back reserve at SS | at least 100 ps (doc/spec.rst, Pipeline) | +124.4 ps on the fixed database with its own extraction (`make ex5-reserve`) | spent by ECO A: its result registers carry the ordinary 30 ps of uncertainty, and the worst setup path above is the base's | as revision A |
| Slew, capacitance, fanout | within Liberty's limits | pass (the fix stage repairs the one slew pin that the routed database has, runs/011) | pass (the fix stage found no slew, setup or hold repair to make) | pass (the first fix stage adds 3 buffers on the one slew net and 3 hold buffers; the second and third change nothing, runs/029) |
| Standard cells | about 50,000 (an estimate) | 67,458 synthesized, 71,484 placed (10,264 um2) | 67,528 synthesized from revision A's RTL; ECO A added 100 cells and moved 0 of 71,584 placed | 67,013 synthesized from revision B's RTL; ECO B added 226 cells and moved none; with its fix stage, sign-off counts 232 added (at most 400) and 0% moved (10,299 um2) |
| `TABLE_DEPTH` | 4 to 16 | 10, set by the FFT-256 program's 10 address generation entries (run 001) | 10 | 10 |
| Outline | 4:1 at 46% starting utilization, die at most 31,200 um2 | die 88.02 x 352.08 um (30,990 um2), core 85.32 x 349.38 um, 45.99% | unchanged (frozen check passes) | unchanged (frozen check passes) |
| Final utilization | (no limit) | 47.9% with taps | 47.9% with taps | 48.0% with taps |
| SLVT share | at most 28% of cells | 0.47% (337 cells, `make check-layout`) | 0.47% (337 cells, `make check-layout`) | 0.47% (338 cells, `make check-layout`) |
| Global-route overflow | none | 0, 25.0% of the tracks used | (the ECO routes its 200 nets and 21 released ones, runs/018) | (the ECO routes its 458 nets in five rounds, runs/029) |
| Detailed route | no violation, M2 to M7 | routing check passes; 507 mm of wire and 791,852 vias | routing check passes; 508 mm of wire and 793,454 vias | routing check passes: 0 opens of 71,541 nets, 0 shorts; 513 mm of wire |
| DRC | no violation | 0 markers judged, in 65 of 324 windows | 0 markers judged, in 65 of 324 windows | DRC check passes |
| LVS | match | passes | passes | passes: 0 shorts, 0 opens of 71,543 nets |
| Static IR drop | at most 2% per rail | 0.71% on VSS (5.0 mV), 0.57% on VDD (estimate) | 0.71% (5.0 mV) on the worse rail (estimate) | 0.71% on VSS (5 mV), 0.57% on VDD (estimate) |
| Power, FFT workload | (no limit) | 71.1 mW, 46.9 mW of it the SRAMs' stated power (estimate) | 71.1 mW (estimate) | 71.2 mW (estimate) |
| Clock tree | SRAM clock pins about 50 ps early | clk latency 464 ps at SS, register skew 113 ps; SRAM pins 38 ps before the register mean at SS (estimate) | clk latency 464 ps at SS, register skew 112 ps (tree unchanged) | tree unchanged, the flags on existing leaves (frozen check passes); clk latency 467 ps at SS, register skew 110 ps; SRAM pins 38 ps before the register mean at SS (estimate) |
| Port registers | budgets from the mean arrival | port skew 41 ps (signoff clocks check passes) | port skew 40 ps (signoff clocks check passes) | port skew 38.7 ps at SS (signoff clocks check passes) |
| FFT-256 throughput | `fft256_cycles` at most 1,120 | 1,088 | 1,088 | 1,088 |
| Read-to-write latency | at most 9 cycles | 7 | 7 | 7 |
| Bench on the RTL | every run passes | 16 of 16 items | 16 of 16 items, on revision A's RTL and cases | 16 of 16 items, on revision B's RTL and cases |
| Gate-level bench | passes on the final netlist | 24 of 24 items | 24 of 24 items | 24 of 24 items |
| Equivalence, RTL match, structure, crossings | pass | pass on the final netlist | pass on the final netlist against revision A's RTL | pass on the final netlist against revision B's RTL |
| Mutants | 85% of 30, 70% of 20 in control logic | 100%, 95% | 100%, 95% | 100%, 95%; the patch block's port bench detects each of its 23 listed faults and 103 of 186 one-token faults, the other 45 that compile proved equivalent (run 031) |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% |
| Scan | about 16 chains, ring domain on its own | 16 chains (15 of 647 or 648 flops on clk, 117 on ring_clk); the shift simulation passes on every chain of the fixed netlist with no SRAM enabled or changed | 16 chains, unchanged (ECO A adds no flop); the shift simulation passes on every chain | 16 chains, the five flags joining chains of clk: chain 10 of 651 flops and chain 11 of 649, the others unchanged; the shift simulation passes on every chain |
| Four-state reset | no output unknown after reset | passes | passes on revision A's RTL | passes on revision B's RTL |


## Status

**The base, revision A and revision B are signed off (run 032).** Revision
B decides a saturation clamp on the rounded quotient: release 1.0's revision
B flagged a narrowing whose truncated quotient -32769 rounds to -32768.

- Run 032, one `make signoff` with the release bars from an empty build
  folder in a clean checkout of commit edb0dc0, gave SIGNOFF PASS at all
  three levels, and every own check passed. A `signoff run --record` of
  revision B from its own patched copy, beside the make's, renewed its
  figures in runs/signoff.csv.
- The base and revision A are byte for byte equal to release 1.0's
  databases, and revision B to the database of run 029, from which
  views/eco_b and the picture were made.
- Revision B: ECO B on revision A places each patch cell at the weighted
  mean of the other pins of its nets, over passes in which the other new
  cells move too, and moves no existing cell. Its 458 nets route in five
  rounds, and its first fix stage adds 3 slew buffers and 3 hold buffers;
  the second and third change nothing.
- Release 1.0 (run 026, commit a2f1296) signed off all three configurations
  from one `make signoff`; its revision B has the false flag. Its ECO B
  patches and script are kept in eco/superseded/eco_b_1_0 and run at that
  commit.

Closed at this commit:

- The specification, interface, kernels and design review (DR1 to DR16). The
  interface and the integration note state the reload registers' clear at a
  start and a core reset, the four-cycle ring reset, the resets held high in
  scan shift, the same-cycle order of a restart, the accesses and a step,
  the status bits' timing, selects 18 to 31, the register-file no-operation,
  a refused start, the program counter after a ring stop, when index_error
  is set and the ports of both ECO patch blocks; the reference model
  follows them, and no generated case changed.
- The bit-exact reference model and 18 generated test cases.
- The full-size RTL, frozen at commit 7edea9e and changed after freeze for the
  reasons in doc/spec.rst (RTL freeze).
- Timing at every corner in both modes, slew, IR drop, DRC, routing and every
  other sign-off check on the base, revision A and revision B, with the
  release bars, and the own checks on each, from one `make signoff` from an
  empty build folder (run 032).
- Revision B's RTL, patch block and ECO script decide a saturation clamp on
  the rounded quotient; the case alu_saturation_round fails the bench on
  the unmended RTL and passes on the mended one (runs/027), and the
  equivalence check passes on revision B's final netlist (run 032).
- ECO B's script places its patch by the pull of the patch's nets (the
  clique model, nets of more than 16 pins left out), and reports the patch's
  slack with wire loads from each new net's half perimeter; `make eco-b`
  builds revision B with it (runs/029), and the result is signed off (run
  032).
- Hand-off views of the base and both revisions (views/fixed, views/eco_a,
  views/eco_b), each mode's SDC written from the files of that mode in the
  sign-off configuration, held to what make builds by each configuration's
  rebuilt check (run 032).
- The power grid with straps on every layer from M5 to M9, each pair of
  layers joined at its own cut pitch (doc/spec.rst, Power grid).
- The fix stage inside `make fix` and `make signoff`: it repairs slew, setup
  and hold on extracted wires, routes only the changed nets with every other
  net held, copies the routed wires into the routed database (which keeps its
  hierarchy and net names), checks them with the router's own rules, and
  routes again in rounds where a marker remains (runs/012, runs/014).
- `make ex5-reserve` (+124.4 ps on the base), `make scan-shift` with the SRAM
  enable check, and the static IR check before the tree.
- `make check-regrid`: the router's check on moved gcell grids, which revision
  B's rounds use, drops the check's false markers at its workers' edges and
  keeps every short of an M2 wire laid across the box, on the flow's gcd
  example and on the base (runs/024).
- The fix stage and the ECO scripts keep the wires of Vt-swapped cells' nets
  across the incremental global route, and the ECO scripts keep cells with M2
  shapes clear of the kept M2 wires (runs/025).
- The fix stage and the ECO scripts note each net's pins before a repair or
  an edit, and route again every net whose pins changed, never putting back
  its old wire (a pin swap or a clone on a Vt-swapped cell shorted and opened
  nets in run 027). On the base and revision A this adds no net and leaves
  the databases as they were (runs/028).
- The port bench of ECO B's patch block (`make saturation-flags`, a CI
  step and one of revision B's own checks), written from the integration
  note's port table (Revision B patch block) and the interface's saturation
  flags. It passes on eco/eco_b/saturation_flags.sv and fails on each of the
  23 one-line faults in tests/cases/saturation_flags/faults.txt, among them
  the answer data read from `answer_data_old[4:1]`. Of the 186 faults with
  one changed operator or number on the block's logic lines it detects 103,
  38 do not compile and Yosys proves the other 45 equivalent to the block
  (runs/031). It runs on the block's RTL, not on the synthesized patch.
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

- ECO A's patch blocks (eco/eco_a/round_carry.sv and round_sticky.sv) have
  no port bench. A fault in them passes CI and is seen only by revision A's
  sign-off run, hours into `make signoff`.
- The fix stage's repair times two kinds of net without their wires: a net
  that it creates (a buffer's or a clone's output; OpenROAD's EST-0027, the
  kit having no wire-load model) and a net that a pin swap moves to another
  pin, whose extracted network has no node there (runs/028). Revision B's
  fix stages bar pin swaps; the base's and revision A's fix stages, which
  make no setup repair, allow them. Estimated and extracted wires cannot be
  mixed in one session (EST-0104).
- The whole `make signoff` took 5 hours 36 minutes in run 032, close to
  the 6 hours of a working session. On the machine of run 030, which ran
  the same steps about 1.85 times slower, it does not fit in a session.
- ECO A's script still places each patch cell at the centre of its pins and
  repairs hold before routing with the patch timed without wires; ECO B's
  placement by its nets' pull was not tried on it. Revision A meets timing
  as it is (run 030).
- Revision B's worst setup path (+5.7 ps at SS) runs from the core reset's
  synchronizer, whose net the patch taps, into lane input 0; the base's
  worst setup slack is +23.1 ps. Whether the patch's new loads on that net
  slow the path was not examined.
- Revision B synthesizes to 67,013 cells in runs 027 and 029 (66,693 in run 026),
  fewer than revision A's 67,528, although ECO B adds logic. In run 026 most
  of the difference lay in modules whose RTL ECO B does not change (the
  crossbar selects and the decoder tables mapped to 2% to 3% less area in
  revision B). Why synthesis maps the same RTL differently in the two
  designs was not examined, and run 027's module figures were not read.
- ECO B's rounds left the save's check's markers at its worker edges to
  sign-off: 74 warnings (FLW-0989) over the saves of rounds 3 to 5, 49 on
  M2, 16 on M4 and 9 on M5, end-of-line keep-outs and corner spacings on
  `ex5_pack[1]` of ALU 4, `ex5_pack[2]` of ALU 3, `accumulator[26]` of ALUs
  0 and 1, `accumulator[17]` of ALU 2 against `u_config/eco_b_068`, and
  `u_config/_003_` (runs 029, 030 and 032). The sign-off routing check and LVS found
  no short or open, and its DRC check, which samples windows, passed.
- After the first pass of detailed routing, 58% of the markers lie on M2, at
  pin access. Cell padding removed only 4% of them (runs/022), so abutting
  cells are not their main cause. After the second pass, 560 of the 581 M3
  spacing markers are against the supply's M3 pads of the M2 to M5 stacks.
- Revision A keeps the routing rounds of run 018 (the fix stage's, which
  reroute the nets of each marker in whole). It converged with them in five
  rounds; the method of revision B was not tried on it.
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
- Detailed routing takes 67 to 78 minutes on 12 threads on the machines of
  runs 022, 024 and 032 and 132 minutes on that of run 030, with the passes of
  runs 011 and 017, which took 153 and 219 minutes on earlier machines. Run 024 did not take cell padding
  into the base (runs/022).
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
| `make ci` | The test command: model self-test, test cases, four-state reset check, the ECO B patch block's port bench, testbench with coverage and mutants, synthesis through placement, early sign-off and the floorplan check |
| `make signoff` | The flow from a clean build to GDS and the fix stage, revisions A and B each with its fix stage, the three `signoff run`s side by side (base on the fixed database, each revision from its patched copy), and the project's own checks on all three; `REVISIONS=` signs off the base alone, `SIGNOFF_ARGS` adds `--release` or `--record` (the command takes them only in separate runs), `FLOW_THREADS` (12 for the recorded runs) and `ECO_THREADS` (8) pin the flow's threads |
| `make model` | Reference model self-test against numpy |
| `make cases` | Regenerates tests/cases/ and holds it to the committed copy |
| `make lint` | Verilator lint of the RTL |
| `make bench`, `make function` | The testbench runs on the RTL through `signoff`, and with coverage and mutants |
| `make fourstate` | Four-state Icarus simulation: no output unknown after reset |
| `make saturation-flags` | Regenerates the ECO B patch block's port vectors and holds them to the committed copy, runs its port bench on eco/eco_b/saturation_flags.sv, on each fault of tests/cases/saturation_flags/faults.txt (each must fail) and on the sweep; `make saturation-flags-sweep` runs the sweep alone: every one-token change of the block's logic must fail the bench or be proved equivalent by Yosys |
| `make mutant-proof` | Formal proof (SymbiYosys, about 30 s) that the surviving mutant matches the RTL in the control clock domain after a core reset of `FORMAL_RESET_CYCLES` cycles (3); it fails on an undecided proof, a missing tool or a time-out |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | The flow stages, each from the previous database; `finish` also writes the GDS |
| `make fix` | Timing repair on the routed database with extracted wires, reroute of the touched nets in rounds checked by the router's own rules, and its own final report and GDS |
| `make picture` | The routed layout picture, doc/images/routed.png, from the fixed GDS, or doc/images/routed_eco_b.png from revision B's with `PICTURE_REVISION=eco_b` |
| `make views`, `make views-all` | Hand-off views of one revision (`VIEWS_REVISION=fixed`, `eco_a` or `eco_b`) or of all three, into build/views/: GDS, SPEF, LEF, netlist, SDC by mode, Liberty by corner, each corner in a session of its own |
| `make release-manifest` | Size and SHA-256 checksum of each configuration's hand-off GDS, netlist and SPEF (from `make views`) and routed database, which stay in the build folder; a missing file fails it |
| `make views-update` | Copies one revision's LEF, SDC and Liberty views from build/views/ into views/, where the sign-off command's rebuilt check holds them |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | The placed design against the floorplan and scan targets |
| `make check-layout` | The final database against the SLVT share, utilization, pin edges and layers and the scan chains |
| `make clock-report` | Clock insertion, skew, SRAM clock offset and port-register skew, one corner per session |
| `make scan-shift` | Shifts a random sequence through every scan chain of the final netlist in Icarus, with every SRAM held disabled and unchanged |
| `make check-regrid` | The router's check on moved gcell grids (flow/check_regrid.tcl), which revision B's routing rounds use, on a box of the final database: it must drop the markers that lie at the check's worker edges and keep every short of an M2 wire laid across the box |
| `make ex5-reserve` | Setup slack at SS with extracted wires of every path through a narrowing into an ALU result register, against the 100 ps reserve |
| `make eco-a-source` | Copies the tree to build/eco_a/src and applies the ECO A patches (rounding half to even) |
| `make eco-a-model`, `make eco-a-bench` | Model self-test and testbench on the patched copy, the testbench through signoff/alu_tile_eco_a.toml |
| `make eco-a-synth`, `make eco-a-patch`, `make eco-a` | Revision A's netlist, the half-to-even carry-in synthesized alone, and revision A: the ECO script on the fixed base, routing of the touched nets, then the fix stage, report and GDS |
| `make eco-b-source` | Copies the tree to build/eco_b/src and applies the ECO A patches, then the ECO B patches (sticky saturation flag per ALU) |
| `make eco-b-model`, `make eco-b-bench` | Model self-test and testbench on the revision B copy, the testbench through signoff/alu_tile_eco_b.toml |
| `make eco-b-synth`, `make eco-b-patch`, `make eco-b` | Revision B's netlist, the saturation flags synthesized alone (eco/eco_b/saturation_flags.sv), and revision B in two stages that each keep their database: the ECO script on revision A with the routing of the touched nets in rounds, then three fix stages (flow/eco_b_fix.mk), report and GDS |

## Repository

| Folder | Contents |
|---|---|
| doc/ | Specification (spec.rst), interface (interface.rst), chip integration (integration.rst), kernels, design review |
| model/ | Bit-exact reference model and kernel generators |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Self-checking testbench, the four-state check, the ECO B patch block's port bench and the SRAM simulation models |
| tests/cases/ | Test cases generated by the model, and the ECO B patch block's port vectors and faults |
| flow/ | Constraints, flow settings by stage and the flow hooks |
| scripts/ | Project checks, `make signoff` and the CI steps |
| eco/ | RTL, model, case, testbench and document patches of each ECO, applied to a copy; eco/superseded/ keeps release 1.0's ECO B, which runs at commit a2f1296 and is not built here |
| signoff/ | Sign-off configuration, the specification's limits and open items (pending) |
| views/ | Abstract hand-off views of the base (fixed) and each revision, written by `make views` |
| runs/ | Table of runs and records of the runs that decided something |
