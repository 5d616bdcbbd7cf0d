Run 024: Release run of the three configurations
================================================

Run 024 was to be release 1.0: one ``make signoff`` of the base, revision A
and revision B from a fresh clone and an empty build folder on the present
machine (15 cores, 47 GiB). The command was::

    make signoff FLOW_THREADS=12 ECO_THREADS=8 THREADS=5

The clone was made at commit 4f5b892 at 17:53 UTC with ``build/`` linked to
an empty folder. At 18:17, while the base's detailed routing ran, the clone
was moved forward to commit c3db2c8, which adds the router's check on moved
gcell grids to revision B's routing rounds (flow/check_regrid.tcl,
flow/eco_save.tcl, scripts/eco.mk) and a test target. No file that the base's
stages read differs between the two commits, and every file that differs was
first read after the move: the sub-makes of ``make eco-a`` and ``make eco-b``
computed every base stage hash again and rebuilt nothing. The SRAMs have only a
typical view, so every timing, power and IR figure that involves them is an
estimate.

The base and revision A were built and signed off, with SIGNOFF PASS from the
make's own runs and from ``--release`` runs. Revision B's routing did not
converge, so revision B was not built, and release 1.0 was not made.

Time of the run
---------------

The make ran for 3 hours 47 minutes (peak 32.6 GB, in detailed routing) and
ended with exit status 2, because revision B's build failed:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - End (UTC)
     - Wall time
   * - Synthesis
     - 17:55:15
     - 2:12
   * - Floorplan, placement, clock tree, global route
     - 18:14:23
     - 19:08
   * - Detailed route (12 threads)
     - 19:21:24
     - 1:06:43 for the router
   * - Fill, final report, GDS
     - 19:26:14
     - 4:50
   * - Fix stage
     - 19:41:39
     - 15:25
   * - Base views, then sign-off (``-j 5``), beside ECO A
     - 20:11:29
     - 5:08 and 24:41
   * - ECO A, routing in five rounds, fix stage, RTL synthesis
     - 20:22:31
     - 40:52
   * - Revision A views, then sign-off, beside ECO B
     - 20:54:31
     - 5:11 and 26:49
   * - ECO B, routing in six rounds, stopped in the seventh
     - 21:32:27
     - 1:09:56
   * - Own checks of the base and revision A
     - 21:39:38
     - 7:11

Had revision B converged, its final report, GDS and fix stage, its views,
its sign-off run and its own checks would have added about 50 minutes by
revision A's times, for about 4 hours 35 minutes in all. That is an estimate
from this run's step times, not a measured figure. It is below the 6 hours
that a working session allows, against about 10.5 hours by the step times of
runs 017 and 018 on the previous machine (runs/021).

Base
----

The databases follow run 022a. Detailed routing left 22,233, 3,529, 2,685,
87, 13, 11, 10, 10 and 0 violations after its passes, as in runs 017 and 022a.
The make's sign-off run gave::

    PASS  routing      5 of 5 items passed, 893 s
    PASS  drc          3 of 3 items passed, 1385 s
    PASS  mutants      2 of 2 items passed, 1481 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS alu_tile: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The rebuilt check now passes (6 of 6), because the make built the views
before the sign-off run and they equal the committed ones. ``signoff run
signoff/alu_tile.toml --release -j 5 --out build/signoff-release/alu_tile``
from 20:13 to 20:41, beside ECO A and ECO B, gave the same verdict and
figures. Every figure equals run 017's: setup func +23.1/+226.4/+290.7 ps
(SS/TT/FF), shift +781.3 ps; hold func +34.4/+20.2/+8.6 ps, shift
+11.9/+12.5/+8.6 ps; IR 0.71% (5.0 mV); 71.1 mW; 71,484 placed cells; 0 DRC
markers judged. The own checks passed: four-state reset, scan shift,
check-layout, clock reports at SS and FF, and the EX5 reserve at +124.4 ps.

The lock check is not applicable in a clone outside the checkout. ``signoff
lock`` in the checkout passes.

Revision A
----------

ECO A added 100 cells and moved none of 71,584. Its routing rounds found 13,
1, 1 and 0 markers on routed and held nets after rounds 2 to 5, as in run
018, and the fix stage changed nothing. The make's sign-off run and the
``--release`` run from a second patched copy (build/eco_a/rel, 20:54 to 21:19)
both gave::

    SIGNOFF PASS alu_tile_eco_a: 30 passed; not applicable: lock, antenna, levels, faults

with run 018's figures: setup +23.1 ps at SS, hold +8.7 ps at FF, IR 0.71%
(5.0 mV), 71.1 mW. The own checks passed: four-state reset on its RTL, scan
shift with every SRAM held, check-layout (16 chains), and clock reports at SS
and FF.

Revision B
----------

ECO B added 150 cells and moved none of 75,660, with +134.2 ps setup and
+3.6 ps hold on the patch's paths before routing. Its flags lie before five
different link select flops: flags 0 to 2 on clknet_leaf_0_clk_regs before the
select flops of ALUs 1, 2 and 3, and flags 3 and 4 on clknet_leaf_89_clk_regs
before two select flops of ALU 4. The routing rounds (flow/eco_route.tcl, with
flow/eco_save.tcl saving the wires) ran as in run 020:

.. list-table::
   :header-rows: 1
   :widths: 10 22 24 44

   * - Round
     - Kept nets (with guides)
     - Kept nets changed
     - Router's check of the saved wires
   * - 1 to 3
     - 0, 5 (4), 6 (5)
     - 0, 4, 5
     - after round 3: 23 markers on touched and held nets, 0 between touched
       nets only, 8 dropped at worker edges
   * - 4
     - 18 (5)
     - 5
     - not run (the session kept 6 more nets locally)
   * - 5
     - 18 (11)
     - 11
     - 2 markers (M4 corner spacing between result[80] and result[95], and
       the M2 corner spacing below), 8 dropped
   * - 6
     - 19 (12)
     - 11
     - 1 marker, 8 dropped

Round 7 kept the same nets as round 6 and stopped (FLW-0988). The check on
moved gcell grids dropped the same 8 distinct markers in every save (13
FLW-0989 lines, as neighbouring tiles overlap): 3 end-of-line keep-out
markers on ex5_pack[2] of ALU 3 (M2) and 5 markers on eco_b_064 (M4). Each
names one touched net only. Run 020's saves had counted 13 markers between
touched nets only, which were left to sign-off, and this run's count none.
The shorts against held nets that round 3's check found were kept, and
started round 4.

The marker that remains is the one of run 020: an M2 corner spacing between
the touched net ``g_slice[4].u_slice/u_alu/ex5_pack[0]`` and
``g_slice[4].u_slice/u_alu/u_pack/net8347`` at x 67.307 to 67.312 um,
y 170.964 to 170.982 um. It is 0.5 um from the nearest worker edge of the
database's grid, and the checks with gcells of 0.50 and 0.65 um report it
again, so it is not one of the check's worker-edge markers. The M2 corner
spacing rule of the technology LEF is 20 nm between convex corners, and the
marker's box is 5 nm by 18 nm. A session that encoded round 6's wires as the
save does found net8347's M2 wire ending at x 67.302 um with its V2 landing at
x 67.279 to 67.307 um, and ex5_pack[0]'s M2 wire and V2 landing at x 67.032
to 67.127 um on the track above. Neither net has an M2 shape that ends at
x 67.312 um, so which corner the check measures was not found. The routing
session never reported the marker, even in round 6 when net8347 had its
guides back. Revision B's routing stands in signoff/pending with this figure
and cause.

Three methods have now been tried for revision B's routing: rerouting the
released nets in whole (run 018), keeping them as routed nets (run 020), and
this run's check on moved gcell grids, which removes the check's false
markers but not this one.

Probe: revision B past the stop
-------------------------------

To learn what else revision B needs, its build was taken past the stop by
hand in the same build folder, as a probe and not as a build by make. A save
script of the probe's own (not kept in the repository) ran flow/eco_save.tcl
on round 6's wires and left the one marker out of the check's report, so
that the database was written. The eco stage's final report and GDS, then the
fix stage, revision B's RTL synthesis, ``make views VIEWS_REVISION=eco_b``
and ``signoff run signoff/alu_tile_eco_b.toml -j 8`` from its patched copy
followed (21:47 to 22:58).

The fix stage changed 46 cells (hold and slew repair) and routed 36 nets in
rounds: the router's check found 1, 4 and 0 markers on routed and held nets,
so it converged in its third round. Revision B's own checks on the probe's
database:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - four-state reset
     - passes on revision B's RTL
   * - check-layout
     - passes. 16 chains, 9,834 scan flops. The flags lengthen chain 10 from
       648 to 651 flops (flags 0 to 2) and chain 11 from 647 to 649 (flags 3
       and 4); every other chain keeps its length
   * - scan shift
     - fails as the make runs it, because it holds the traced chains to the
       stitch step's report, which has the base's lengths. With
       ``STITCH_REPORT=`` (chains traced from the netlist alone) it passes:
       every chain shifts with 0 unknown and 0 mismatched bits, and no SRAM is
       enabled or changed. scripts/signoff.sh now runs revision B's shift
       that way
   * - clock reports at SS and FF
     - pass. At SS the registers' insertion delay is 425.0 to 532.9 ps (mean
       466.4, skew 108.0 ps), the SRAM clock pins 396.0 to 454.9 ps

The sign-off run on the probe's database (``-j 8``, its own ``--out``) gave,
among its first results::

    PASS  equiv        6 of 6 items passed, 142 s
    FAIL  parasitics   0 of 3 items passed, 154 s
            fail SS: 54 of 71465 loaded nets have no or partial parasitics (unrouted or open?): result\[10\], result\[11\], result\[22\], result\[23\], result\[24\] and 49 more
    PASS  slack        36 of 36 items passed, 164 s
    PASS  frozen       6 of 6 items passed, 215 s
    FAIL  lvs          5 of 7 items passed, 308 s
            fail shorts: 2 shorts: net8492 to the inside of u_config/saturation_flags[4]$_SDFF_PP0_, g_slice[3].u_slice/u_alu/u_pack/packed_result[1] to the inside of u_config/saturation_flags[3]$_SDFF_PP0_
            fail opens: 54 of 71471 nets open: net12288 (u_config/eco_b_169/A2 on M1 at 45.225 163.197 um does not reach u_config/eco_b_133/A), g_slice[1].u_slice/u_alu/ex5_pack[1] (...)
    PASS  gatesim      24 of 24 items passed, 716 s

So revision B's database needs more than the one marker. Two wires of
untouched nets run inside the new flag flops 3 and 4, which ECO B placed
where those wires already lay, and 54 nets are open, among them touched nets
of the patch (net12288, ex5_pack[1] of ALU 1) and result nets that the ECO did
not touch (result[10] and others, which the fix stage may have rerouted). The run ended::

    FAIL  drc          3 of 4 items passed, 947 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (67.31, 170.97) in alu_tile; stock blocks have none
    FAIL  routing      3 of 6 items passed, 1209 s
            fail rules/Corner_Spacing/M2: 1 ...: g_slice[4].u_slice/u_alu/ex5_pack[0] and g_slice[4].u_slice/u_alu/u_pack/net8347 at 67.309 170.973 um
            fail rules/Short/M2: 2 ...: g_slice[3].u_slice/u_alu/u_pack/packed_result[1] and inst:u_config/saturation_flags[3]$_SDFF_PP0_ at 46.125 162.189 um, inst:u_config/saturation_flags[4]$_SDFF_PP0_ and net8492 at 43.821 159.381 um
    SIGNOFF FAIL alu_tile_eco_b (not signed off): 24 passed; failed: routing, drc, lvs, parasitics, rebuilt, record; not applicable: lock, antenna, levels, faults

The kit's DRC deck reports the last marker as M2.S.6, a corner-to-corner
spacing below 20 nm, so it is a real break of the kit's rule and not a
disagreement between checks. The two shorts are M2 wires of untouched nets
over the new flag flops 3 and 4. The save's check sees them, but counts
them with the markers elsewhere because they name no routed net, only an
instance of the patch. Which step opened the 54 nets was not found. The
rebuilt and record checks fail because revision B has no committed views or
rows.

Check on moved gcell grids
--------------------------

flow/check_regrid.tcl wraps the router's check in the save of revision B's
rounds: every marker that names a net routed in the round is checked again in
a box 1 um around it, once with gcells of 0.50 um and once with 0.65 um. A
marker that neither check reports again, with the same type, sources and
layer and an overlapping box, is logged as FLW-0989 and listed in
7_eco_edge_markers.rpt, and starts no round. The base's fix stage and
revision A keep fix_save.tcl as it was. ``make check-regrid`` runs the wrapped
check on a box of a routed database, once as it is and once with an M2 wire
added across the box to one routed net:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Database and box
     - As it is
     - With the M2 wire
   * - The flow's gcd example, whole die
     - 5 markers, all dropped
     - 21 markers, 16 kept, every short (8) kept
   * - This run's base, x 20 to 40 um, y 100 to 120 um
     - 10 markers, all dropped
     - 53 markers, 43 kept, every short (24) kept

The first version matched boxes exactly and dropped one short on gcd,
because a violation that crosses a worker's edge is also reported clipped to
the worker. Boxes that overlap now count as the same violation. The base's
10 dropped markers include an M2 corner spacing of 8 nm by 18 nm in
``u_pack`` of ALU 0, of the same class as revision B's last marker, and
the sign-off routing check, which leaves edge markers out, passes the base.

Not run
-------

Revision B has no database built by make, and no views or rows in
runs/signoff.csv. The probe's database is not a build of make, and its views
were not committed. The wire fix that revision B's last marker needs, and the
repair of the probe's opens and shorts, were not tried. Which shape forms the corner at x 67.312 um was not found. The moved
grids were not tried on the base's fix stage or on revision A's rounds, whose
results stand as they were.
