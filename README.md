# alu_tile

`alu_tile` is a reconfigurable ALU tile for the baseband SoC of an O-RAN radio
unit, built as one flat ASAP7 block at 983.04 MHz. A sequencer steps a
256-instruction program whose instructions index four decoder tables. The
tables configure five ALUs with 16x16 multipliers and 40-bit accumulators, ten
register files, ten 256x32 data memories with their own address generators and
a full 17-source, 22-destination crossbar. Two pairs of 32-bit valid/ready
lanes carry the sample streams, and a 16-bit register ring on its own 100 MHz
clock loads programs and tables and reads status.

<img src="doc/images/placed.png" alt="Placed tile" width="120">

The placed tile, north up (scripts/layout_picture.py on the placed database of
run 002b). The SRAM columns are grey. Slices 0 to 4 are orange, sky blue,
green, yellow and pink, the lanes dark blue at the south edge, and the
sequencer, ring node and configuration port red at the north edge.

## Targets and results

Figures come from commit 56c796f and from the run named in each row
(records in runs/). The SRAM macros have only a typical timing view, so every
timing figure that crosses one is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | 983.04 MHz (1017.25 ps) | +25.7 ps worst setup slack at placement, ideal clocks | 002b |
| Placed timing | within 5% of the period (WNS no worse than -51 ps) | +25.7 ps | 002b |
| Hold at SS and FF | no violation | +6.3 ps at placement, ideal clocks | 002b |
| Standard cells | about 50,000 (an estimate) | 67,814 synthesized, 67,306 placed | 001, 002b |
| `TABLE_DEPTH` | 4 to 16, nearest 50,000 cells, not below the kernels' table use | 10, set by the FFT-256 program's 10 address generation entries | 001 |
| Outline | 4:1 at 46% starting utilization | die 88.02 x 352.08 um, 46.01% | 001 |
| SLVT share | at most 28% of cells | 0% at placement | 002b |
| FFT-256 throughput | `fft256_cycles` at most 1,120 | 1,088 | 003 |
| Read-to-write latency | at most 9 cycles | 7 | 003 |
| Bench on the RTL | every run passes | 12 of 12 | 003 |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 19 of 20 | 003 |
| Coverage | 90% of lines and branches | 100% and 100% | 003 |
| Scan | about 16 chains, ring domain on its own | 16 chains: 15 of 647 or 648 flops, ring chain of 117 | 002b |
| Static IR drop | at most 2% per rail | not measured yet | |
| Signal routing | M2 to M7 | not routed yet | |

## Status

Closed at this commit:

- The specification (doc/spec.rst), the interface (doc/interface.rst) and the
  design review table (doc/design_review.rst).
- The bit-exact reference model with FFT-256, a 20-tap FIR and a 32-tap
  complex correlation, and 16 generated test cases.
- The full-size RTL: five ALUs, ten register files, ten data memories and the
  program memory, the full crossbar and four decoder tables of depth 10.
- The testbench with twelve runs, which all pass on the RTL, with 100% line
  and branch coverage and the mutant bars met.
- Constraints for both modes and the flow through detailed placement, with
  scan chains stitched, timing met at placement and early sign-off passing.

Open:

- Clock tree, routing, fill, GDS and a whole sign-off run have not been run,
  so no figure here is a sign-off figure and the tile is not signed off.
  Static IR drop, power, DRC and LVS are not measured yet.
- Slack figures come from placement with ideal clocks and estimated wires,
  and the SRAM timing rests on a typical-only view, so they are estimates.
- The cell count is 36% above the planned 50,000, which the specification
  calls an estimate. The die grows with it at 46% utilization.
- Two mutants survive (run 003): the freeze register's reset value, whose
  only effect is one cycle of the status bit, and the reset term of the
  control clock gate, which needs a reset shorter than the three cycles that
  the interface requires. No test reaches them.
- At placement the logic of slice 0 is not all in its band beside M0 and M1,
  because no region holds a slice in place (doc/images/placed.png).
- The datapath's own estimate puts the EX5 path through three link pass hops
  within 50 to 150 ps of the clock, which may not keep the 100 ps that the
  rounding change needs. The routed timing will tell.
- The SRAM enables are not blocked during scan shift, so a shift overwrites
  memory contents.
- `make ci` took about 26 minutes on a fresh clone (run 004), over the
  20-minute aim, mostly in timing-driven global placement.
- Gate-level simulation has not been run. The RTL simulates at about 22,000
  core cycles per second in Verilator, so gate-level runs will be much slower.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with NumPy, and `signoff`, the sign-off
command that judges every result. Only a `SIGNOFF PASS` verdict from
`signoff run signoff/alu_tile.toml` counts as signed off.

Link `build/` to a folder outside the checkout before the first run, for
example `ln -s /var/cache/alu_tile/build build`, because the flow's databases
are large.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, test cases, testbench and mutants, synthesis through placement, early sign-off and the floorplan check |
| `make model` | Reference model self-test against numpy |
| `make cases` | Regenerates tests/cases/ and holds it to the committed copy |
| `make lint` | Verilator lint of the RTL |
| `make bench` | The twelve testbench runs on the RTL through `signoff` |
| `make synth`, `make floorplan`, `make place` | The flow stages, each from the previous database |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | The placed design against the floorplan and scan targets |

## Repository

| Folder | Contents |
|---|---|
| doc/ | Specification (spec.rst), interface (interface.rst), kernels, design review |
| model/ | Bit-exact reference model and kernel generators |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Self-checking testbench and the SRAM simulation models |
| tests/cases/ | Test cases generated by the model |
| flow/ | Constraints, flow settings by stage and the flow hooks |
| scripts/ | Project checks and the CI steps |
| signoff/ | Sign-off configuration, the specification's limits and open items |
| runs/ | Table of runs and records of the runs that decided something |
