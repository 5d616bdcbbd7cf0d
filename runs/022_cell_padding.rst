Run 022: Cell padding against the router's first-pass markers
=============================================================

The build folder of runs 017 to 021 was lost with the machine, so the base
had to be built again from an empty folder. Two builds ran side by side on
the new machine, which has the same 15 cores and 47 GiB:

- 022a, the base of commit d62c47d (``make fix FLOW_THREADS=12``), in the
  checkout's own build folder.
- 022b, the same commit in a clone with one site of padding on each side of
  every cell in global and detailed placement and a marker report after every
  router pass::

     export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
     export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
     export DETAILED_ROUTE_ARGS = -droute_end_iter 12 -verbose 1 -drc_report_iter_step 1

The padding comes from runs/021: 58% of the 22,233 markers after the first
pass of run 017 lay on M2, most of them end-of-line keep-outs at pin access,
and the cells sat at a density of 0.57 where 0.42 was feasible. The placer
counts the padding, so with the target density left at 0.56 the cells
themselves sit at about 0.47. The detailed routes ran one after the other,
since two at about 31 GB each do not fit in memory.

This machine is faster
----------------------

022a rebuilt run 017's databases byte for byte through the clock tree
(sha1 of 3_3_place_gp 77388cf9, 3_6_place_repair_timing 41fa94c5, 4_1_cts
63d48a80). Global route's database differs (3fce5158 against 6a9fecf4), as
run 013's did from run 011's, but detailed routing went through the same
counts (22,233, 3,529, 2,685, 87, 13, 11, 10, 10 and 0) to the same database
as run 017. The same
work took well under half the time:

.. list-table:: Elapsed time of the same steps, 12 threads
   :header-rows: 1
   :widths: 40 20 20

   * - Step
     - Run 017
     - Run 022a
   * - Global placement (3_3_place_gp)
     - 324 s
     - 169 s
   * - Clock tree (4_1_cts)
     - 556 s
     - 208 s
   * - Global route (5_1_grt)
     - 774 s
     - 344 s
   * - Pin access
     - 5:01
     - 1:46
   * - Router pass 0
     - 40:29
     - 16:32
   * - Router pass 1
     - 1:06:29
     - 24:32
   * - Router pass 2
     - 47:22
     - 16:21
   * - Detailed route, whole stage
     - 3:38:38
     - 1:17:52

Every time of runs/021 is therefore about 2.4 to 2.7 times too long for
this machine. That record's estimate of a release run (10 h 31 min) would
be roughly 4 to 4.5 hours here, an estimate that no whole run has measured
yet, and revision B's routing has still not converged.

Padding at placement and global route
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - Figure (flow logs)
     - 022a
     - 022b, padded
   * - clk register mean arrival after the tree
     - 518.9 ps
     - 549.6 ps
   * - Worst setup and hold after the tree's repair
     - +10.1, +14.8 ps
     - +8.5, -20.6 ps
   * - Global-route wirelength
     - 640,454 um
     - 683,163 um

Padding costs 6.7% of global-route wire and 31 ps of clock latency, and
leaves hold misses after the tree that global route's repair then mends.

Padding at detailed route
-------------------------

.. list-table:: Violations after each pass
   :header-rows: 1
   :widths: 30 20 20

   * - Pass
     - 022a (as run 017)
     - 022b, padded
   * - 0
     - 22,233
     - 21,283
   * - 1
     - 3,529
     - 2,916
   * - 2
     - 2,685
     - 1,956
   * - 3
     - 87
     - 73
   * - Guide tiles
     - 13, 11, 10, 10
     - 3, 3
   * - Stubborn tiles
     - 0
     - 0

The padded route ended clean after seven passes in 57 min 30 s (3,449 s for
the stage, 30.7 GB peak) with 543,757 um of wire and 786,246 vias. The
unpadded route of 022a took 1 h 17 min 52 s (4,672 s, 32.5 GB peak) and
gave run 017's database byte for byte (sha1 454d0f6d), so padding saved 20
minutes, a quarter of the stage.

The first pass barely changed. Its M2 end-of-line keep-outs fell from 6,873
to 6,597 and its M2 shorts from 982 to 877::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    224      0    363      0
   EOL                  0    834      0    122      0    111      0     16
   Metal Spacing      118    388      0   1809      0    345      0    231
   Recheck             18   3819      0   2278      0    739      0    153
   Short                0    877     29    376     21    327     41    322
   eolKeepOut           0   6597      0    400      0    575      0     90

So two cells' stubs abutting in a row are not what makes most of the M2
markers. The pass-1 report (5_route_drc.rpt-1.rpt, 2,916 markers, counted
by ``scripts/drc_markers.py``, which fails on any line it cannot parse) shows where the rest lie:

- 1,068 M2 end-of-line keep-outs, 208 M2 end-of-line and 106 M2 shorts
  remain, spread over 71 tiles of 20 um, most of them in the middle three
  columns of tiles.
- 711 markers name VDD or VSS as a source, and 560 of the 581 M3 spacing
  markers are against the supply: the M3 pads of the grid's M2 to M5 stacks.
- The multipliers hold 536 of them (18%), the most of any module.

The padded base met every flow figure that the unpadded one did. The
flow's final report of the fixed database read +27.1 ps setup and +2.8 ps
hold (022a's fixed base: +20.3 and +7.1, the figures of runs 012 and 017),
after a fix stage that changed
12 cells and routed them in two rounds. ``make ex5-reserve`` passed with
133.6 ps against the 100 ps reserve (base: 124.4 ps).

Outcome
-------

Padding saves little at the router's first pass, which is where runs/021
put the cause, but the later passes converge faster. It is not taken into
the base: that needs the base closed again, with the sign-off command and
the own checks, and neither ran on 022b. Its hold margin after the fix
stage is also 4 ps smaller. The supply markers on M3 point to the M5 strap
pitch (runs/021) as the next candidate.

Not checked
-----------

The sign-off command, the own checks other than the EX5 reserve, and the
views did not run on 022b, and none of them ran on 022a's fixed base, whose
fix stage ended at 17:20 with its flow figures equal to run 017's. The markers of pass 0 were counted only by the
router's table, since the stock setting writes no report before pass 1.
