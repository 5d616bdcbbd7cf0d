Integration of the ALU tile
===========================

This note is for the team that places ``alu_tile`` in the baseband SoC. It
says what the hand-off holds, how the tile meets its neighbours, what it
takes from the chip's supply, clock, reset and test, and what each revision
changes. The port list, the reset behaviour and the scan protocol are defined
in the interface document (Ports, Clocks and resets, Scan); this note does not
repeat them but gives the figures of the built tile that the chip depends on.

Figures name the run that produced them (runs/). The base's figures come from run 017, one
``make signoff`` from an empty build folder whose fixed database gave SIGNOFF
PASS (the same figures as run 012 on the byte-identical database of run
011, and again with the release bars in run 018), and revision A's from run
018, where it was built with the ECO scripts of commit bd9e11b and passed the
release bars. Revision B's figures come from run 032. In run 032 one ``make
signoff`` with the release bars from an empty build folder at commit edb0dc0
built the base and revision A byte for byte equal to release 1.0's databases
(run 026) and revision B byte for byte equal to the database of run 029
(built with the ECO scripts of commit d7ed41c), and gave each SIGNOFF PASS,
the base and revision A with the same figures as in runs 017 and 018; every
own check passed on each. Every figure
that involves the SRAM macros rests on the kit's typical-only timing view and
on their stated power, and is an estimate (last section).


Hand-off
--------

``make signoff`` builds the base and both revisions from a clean checkout
and signs each off; run 032 did so for all three. ``make views VIEWS_REVISION=fixed`` (or
``eco_a``, ``eco_b``) then writes the hand-off of one revision into
``build/views/REVISION`` (``make views-all`` writes all three). The abstract
views that you take into the chip are also kept in the checkout, in
``views/fixed`` for the base and ``views/eco_a`` and ``views/eco_b`` for the
revisions:

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - File
     - Contents
     - In the checkout
   * - ``alu_tile.gds``
     - Layout, with the SRAM and standard cell layouts merged in
     - no
   * - ``alu_tile.lef``
     - Abstract (``write_abstract_lef -bloat_occupied_layers``): outline,
       signal pins on M5, supply pins on M9, occupied layers as obstructions
     - yes
   * - ``alu_tile.v``
     - Netlist of the routed database, with taps, fill and decaps left out
     - no
   * - ``alu_tile.spef``
     - Parasitics extracted from the routed database. The kit has one set of
       extraction rules, so the one SPEF serves the slow, typical and fast
       corners alike; it is written once and not once per corner.
     - no
   * - ``alu_tile_func.sdc``, ``alu_tile_shift.sdc``
     - Constraints of each mode, with the propagated clock
     - yes
   * - ``alu_tile_slow.lib``, ``alu_tile_typ.lib``, ``alu_tile_fast.lib``
     - Timing models at SS, TT and FF, each written in a session of its own
       with one corner loaded, from constraints without a driving cell on the
       clock ports
     - yes

Each committed view begins with a header that names its revision and its
generator (``make views``, scripts/views.mk and flow/views.tcl). The header
holds no date and no build folder, and the SRAM derates in the SDC files are
written once each and in sorted order, because ``write_sdc`` lists them in an
order that changes from run to run. A rebuilt view can therefore equal the committed
one. The sign-off configuration of each revision names its six files in
``[[rebuilt]]`` tables, and every sign-off run holds them to the ones in
``build/views/REVISION``: the LEF and SDC files must be equal, and the
Liberty figures must agree within 1% or 0.5 ps. ``make signoff`` builds the
views of each revision before its sign-off run for that reason. A revision is
signed off from its patched copy in ``build/eco_a/src`` or
``build/eco_b/src``, which holds the committed views because the copy is
made from the checkout.

After a change that moves a view, run ``make views`` for that revision, then
``make views-update`` with the same ``VIEWS_REVISION``, which copies the six
files into ``views/REVISION``, and commit them. The GDS, the netlist, the
SPEF and the routed databases stay in the build folder.

The views in ``views/fixed`` were written from run 017's fixed database,
those in ``views/eco_a`` from revision A's database of run 018, and those in
``views/eco_b`` from revision B's database of run 029, which run 032 built
again byte for byte.
Each mode's SDC is written from the SDC files that the mode of the
revision's sign-off configuration names, so the shift SDC holds
``set_case_analysis 1`` on ``rst_n`` and ``ring_rst_n``. The rebuilt checks
of run 032 held each revision's views to the views that make wrote.

The build folder also holds the routed database (``6_final.odb``) of each
revision and the flow's timing, IR and congestion reports of every stage. In
run 017 ``make views`` wrote all nine files for the fixed base in 758 s
(565 s in run 012 on the machine of that day), and in run 018 those of
revision A in 658 s; in runs 012 and 014 the models' clock-to-output of
``lane_out0_valid`` at the smallest load, clock latency included, is 861 ps
(SS), 655 ps (TT) and 536 ps (FF) in both.


Outline and pins
----------------

The tile is 88.02 um wide and 352.08 um tall (30,990 um2), with its long edges
east and west (Specification, Floorplan). The neighbouring tiles abut the long
edges, which carry no pins. The 136 lane pins lie on the south edge, where the
network interface abuts, and the 71 ring, clock, reset and scan pins on the
north edge. Signal pins are on M5; the tile routes its own signals on M2 to
M7 and leaves M8 and M9 to the supply.


Supplies
--------

The supply pins are the M9 straps, 1.6 um wide, VDD and VSS alternating every
10.8 um across the whole tile (Specification, Power grid). The chip's grid
feeds them from above; the tile needs no ring of its own. The static drop of
the tile's own grid, fed at every M9 strap, is 0.71% (5.0 mV) on VSS and 0.57% (4.0 mV) on VDD of the 2% budget
per rail at the FFT workload's power, which leaves the rest of the budget to
the chip's grid down to the M9 straps. Revision A's drop is the same, 0.71%
(5.0 mV) on the worse rail (run 018), and so is revision B's: 0.71% on VSS
and 0.57% on VDD (run 032).


Clocks and port budgets
-----------------------

``clk`` enters at the north edge and drives a buffered tree of about 2,500
buffers and 300 clock gates; ``ring_clk`` drives a small tree of its own in
the north band. The chip's clock tree must deliver each clock to the pin with
the latency below subtracted, so that the tile's registers see the clock at
the chip's common arrival.

.. list-table:: Clock arrival at the registers of the fixed base (run 017, ``make clock-report``, extracted wires)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arrival from the clock pin
     - SS (ps)
     - FF (ps)
     - Note
   * - ``clk``, registers: mean (min to max)
     - 464.2 (418.3 to 531.3)
     - 285.2 (256.5 to 336.9)
     - 9,712 register clock pins
   * - ``clk``, port registers: mean (spread)
     - 479.3 (30.4)
     - 297.1 (22.3)
     - the latency that the port budgets rest on
   * - ``clk``, SRAM clock pins: mean
     - 426.2
     - 263.3
     - 38 ps (SS) and 22 ps (FF) before the register mean; estimate
   * - ``ring_clk``, registers and port registers: mean
     - 99.9 and 100.1
     - 55.7 and 55.9
     - 117 register clock pins, spread 2.1 ps (SS)

For the chip's clock balancing, the ``clk`` latency to use is that of the port
registers, 479 ps at SS and 297 ps at FF, since the lanes' 410 ps budgets are
counted from it; the ``ring_clk`` latency is 100 ps at SS and 56 ps at FF.
The ECO scripts leave the clock tree as it is: revision B's five flag
registers join existing leaves. On revision B's layout (run 032, ``make
clock-report``) the ``clk`` registers arrive at 466.7 ps on average at SS
(421.7 to 531.8) and 286.8 ps at FF, the port registers at 480.2 ps at SS
(spread 30.3) and 297.6 ps at FF, and the SRAM clock pins 38.3 ps before the
register mean at SS (estimate); the port skew at SS is 38.7 ps (sign-off
clocks check).

The port budgets of the specification count from the mean arrival at the
port registers (Specification, Interfaces and budgets): in functional mode
410 ps of input and output delay on ``clk`` for the lanes and 5.0 ns on
``ring_clk`` for the ring; in scan shift 5.0 ns on every port at 10 ns. The
spread of the port registers around their mean (the port skew above) is
inside those budgets, and the sign-off clocks check passes with it. A
neighbour that abuts the lanes must launch and capture within its 410 ps at
the same mean arrival.


Resets
------

Each domain has its own active-low reset, synchronized to its clock on both
edges by a two-stage synchronizer and applied synchronously (Interface, Clocks
and resets).

Core domain (``rst_n``)
   Hold ``rst_n`` low for at least three ``clk`` cycles with ``clk`` running.
   The synchronized reset applies at the second rising edge after the pin
   falls and ends at the second rising edge after it rises. In the first cycle
   after it ends, ``lane_inN_ready`` rises and the configuration port serves
   requests. The core reset keeps the program memory, the data memories and
   the tables, so a program loaded before the reset runs again after it.

Ring domain (``ring_rst_n``)
   Hold ``ring_rst_n`` low for at least four ``ring_clk`` cycles with
   ``ring_clk`` running. It clears the ring node and, through its own
   synchronizer into ``clk``, the core half of the configuration handshake,
   so ``clk`` must run too. In the first ring cycle after it ends, the node
   accepts a packet.

At power-up, release ``ring_rst_n`` and ``rst_n`` in either order, each after
its clock runs. Revision B's saturation flags are cleared by the core reset:
a read of 0x0404 in the first cycle after the core reset ends returns zero.


Scan
----

The tile has full mux-D scan in 16 chains, ``scan_in[j]`` to ``scan_out[j]``;
chain 15 holds the ring domain's registers and the others the core domain's
(Interface, Scan). Shift with ``scan_en`` at 1 and both clocks at 100 MHz, and
hold ``rst_n`` and ``ring_rst_n`` high for the whole shift, as the shift mode's
constraints assume; in shift mode every other port has 5.0 ns of input and
output delay on its clock.
While ``scan_en`` is 1 every clock gate is open and every SRAM is disabled, so
a shift neither reads nor writes the memories. The scan flops drive their
chains from an inverted output, so each chain inverts the data by the parity
of its flop count; the test program takes the chain lengths from the scan
shift simulation below, which passes through every chain of each revision's
netlist.

.. list-table:: Scan chains of the fixed base (run 017, ``make check-layout``)
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Flops each
     - Clock
   * - 0, 2, 4, 6, 8, 10, 12
     - 648
     - ``clk``
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - 647
     - ``clk``
   * - 15
     - 117
     - ``ring_clk``

Revision A adds no flop; ``make check-layout`` finds the same 16 chains on
its database (run 018). Revision B adds its five flag registers to chains of
``clk``, each before a different free-running flop that the ECO script picks
by place on revision A's unchanged cells. On revision B's layout (run 032,
``make check-layout``) flags 0 to 2 lengthen chain 10 from 648 to 651 flops
and flags 3 and 4 chain 11 from 647 to 649, and every other chain keeps its
length; the scan shift simulation passes through every chain with these
lengths. Revision B's test program must use them.


Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Revision
     - Change against its parent
   * - Base
     - The frozen RTL with the changes after freeze listed in the
       specification (RTL freeze), routed and repaired by the fix stage.
   * - A
     - ECO A on the fixed base: the write-back narrowing of each ALU rounds
       half to even instead of half up (Interface, ALU function table). A
       patch of 20 cells in each ALU (100 in all) drives the carry-in of each
       ALU's rounding increment. The patch block ``round_carry``
       (eco/eco_a/round_carry.sv) takes bits 13..0 of S, the shift, the guard
       bit S[shift-1] (0 at a shift of 0) and the lowest kept bit S[shift], and
       gives the carry-in of the rounding increment. Pins, macros and the clock
       tree are unchanged.
       Run 018: 100 cells added, none moved, SIGNOFF PASS with the release
       bars; worst setup +23.1 ps at SS and worst hold +8.7 ps at FF, as in
       the base; the patch's own paths had 107.9 ps of setup slack before
       routing.
   * - B
     - ECO B on revision A: a sticky saturation flag for each ALU, read at
       0x0404 (bits 4 to 0) and as status bit 7, set when its ALU clamps a
       written result and cleared by the ring's clear command and by the core
       reset; a saturation in the cycle of a clear sets the flag (Interface,
       Address map). The patch is 226 cells
       (eco/eco_b/saturation_flags.sv synthesized alone; 118 in release 1.0),
       whose ports are given in `Revision B patch block`_. Pins and macros are unchanged; the five
       flag registers are new sinks on existing clock leaves and join existing
       scan chains, each before a different free-running flop.
       ECO B places its 226 patch cells by their nets' pull and moves
       none; revision B's first fix stage adds 3 slew buffers and 3 hold
       buffers. Run 032: SIGNOFF PASS with the release bars; 232 cells
       added, 0% moved, worst setup +5.7 ps at SS (from the core reset's
       synchronizer into lane input 0, outside the patch) and worst hold
       +6.3 ps at FF.

Revision B patch block
~~~~~~~~~~~~~~~~~~~~~~

The ECO B script copies the cells of ``saturation_flags`` into revision A's
routed database, and each port becomes a net that revision A already has or
a new D net of an answer register. Bit k of a five-bit port belongs to ALU k.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Width
     - Net in revision A
   * - ``clock``
     - 1
     - ``clk`` at a free-running clock leaf
   * - ``saturate``
     - 5
     - Saturation select of the narrowing. It is set when the truncated
       quotient lies outside -32768..32767, or when it is 32767 and the
       rounding carry is 1.
   * - ``truncated_msb``
     - 5
     - Bit 15 of the truncated quotient
   * - ``rounded_msb``
     - 5
     - Bit 15 of the rounded quotient, the 16-bit sum of the truncated
       quotient and the rounding carry
   * - ``accumulator_high``
     - 120
     - Bits 24k+23..24k: accumulator bits 39..16
   * - ``shift``
     - 20
     - Bits 4k+3..4k: the EX5 shift
   * - ``overflow``
     - 10
     - Bit 2k+l: lane l of the packed add or subtract clamps
   * - ``code``
     - 15
     - Bits 3k+2..3k: the EX5 pack code
   * - ``enable``
     - 5
     - The result register loads at the coming edge (pack enable). It is
       never set under pack code 0.
   * - ``select_n``
     - 10
     - Bit e(e-1)/2 + j, for west ALU j of east ALU e: low when ALU e's
       link narrowed value is ALU j's N, that is, when ALU j is the nearest
       ALU west of e whose ``pass`` bit is 0. At most one bit of each east
       ALU is low.
   * - ``core_reset``
     - 1
     - Synchronized core reset, active high
   * - ``clear_n``
     - 1
     - Low in the cycle in which a ``clear`` of ``control`` acts
   * - ``decide_n``
     - 1
     - Low in the cycle in which the configuration port's answer registers
       load (DECIDE)
   * - ``write_held_n``
     - 1
     - Low when the held ring request is a write
   * - ``address_n``
     - 16
     - Inverted address of the held ring request
   * - ``answer_data_old``
     - 6
     - D inputs that revision A gives answer data bits 4..0 (bits 4..0) and
       bit 7 (bit 5)
   * - ``answer_done_old``
     - 1
     - D input that revision A gives the answer's done register
   * - ``answer_data_new``
     - 6
     - New D inputs of the same answer data registers
   * - ``answer_done_new``
     - 1
     - New D input of the done register

ALU k clamps when its rounded quotient, taken as an exact sum, lies outside
-32768..32767. At each clock edge, flag k is cleared by ``core_reset`` and
otherwise keeps its value unless ``clear_n`` is low, and it is set, in the
same cycle as a clear too, when ``enable`` of ALU k is set and either its
pack code is 1, 2 or 7 and ALU k clamps, or its pack code is 3 to 6 and
either lane clamps. It is also set when ALU k clamps and an east ALU e,
whose ``enable`` is set and whose pack code is 1 or 2, selects ALU k.

The answer outputs equal the old inputs in every cycle but a read. A read is
a cycle with ``decide_n`` low, ``write_held_n`` high and ``core_reset`` low.
In a read of 0x0404 the flags are ORed into bits 4..0 of the answer data and
the done output is set. In a read of 0x0401 bit 5 of the answer data is ORed
with status bit 7, which is set while any flag is set. Revision A answers
0x0404 as undone with zero data, and gives status bit 7 as 0.


Figures that rest on estimates
------------------------------

The SRAM macros have only a typical timing view and no power model. The
following figures therefore rest on that view, derated as the specification
says, or on the stated macro power, and are estimates: every setup and hold
slack of a path that starts or ends at an SRAM, the SRAM clock offsets in the
clock table, the tile's power and the static IR drop (which uses that power).
Arcs of the tile's timing models that pass through an SRAM rest on the same
typical view, at every corner, and are estimates too.
