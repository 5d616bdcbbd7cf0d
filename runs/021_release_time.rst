Run 021: Where the time of a release run goes
=============================================

A release run is one ``make signoff`` of the base, revision A and revision B
from a fresh clone and an empty build folder, and it must end within 6 hours
on this machine (15 cores, 47 GiB, about 50 GB). Run 017 built and signed off
the base alone in 6 hours 12 minutes, and run 018 built both revisions on a
copy of run 017's build folder. This record reads the logs of those two runs
and sets out where the time goes, what makes detailed routing slow, and
which changes should shorten the run. Nothing was run for it: no flow stage,
no router and no sign-off command. Every figure below comes from the stage
logs, the reports and runs/017 and runs/018. Memory is given as the logs
print it (kB divided by 10^6, as in the earlier records).

Time of runs 017 and 018
------------------------

Run 017 (``make signoff FLOW_THREADS=12 THREADS=5 REVISIONS=``) ran the base
stages on 12 threads. Most stages use one or two cores whatever the setting,
as the CPU column shows.

.. list-table:: Base stages in run 017
   :header-rows: 1
   :widths: 34 14 12 12 28

   * - Stage
     - Wall time
     - CPU
     - Peak (GB)
     - Note
   * - Synthesis (1_1, 1_2, 1_synth)
     - 4:15
     - 100%
     - 0.9
     - Yosys 3:43
   * - Floorplan, macros, taps, grid
     - 1:41
     - 99 to 154%
     - 1.1
     -
   * - Global placement (3_1 to 3_3)
     - 6:59
     - 233%
     - 1.8
     - placer 324 s
   * - Resizing, detailed placement, repair
     - 5:38
     - 99 to 197%
     - 1.6
     -
   * - Constraint check, static drop at placement
     - 5:40
     -
     -
     - 3_7 and 3_8 print no elapsed line, read from file times
   * - Clock tree
     - 9:17
     - 234%
     - 1.9
     -
   * - Global route with repair
     - 12:55
     - 579%
     - 3.0
     - pin access 274 s, routing 81 s, repair 211 s
   * - Detailed route
     - 3:38:38
     - 976%
     - 32.4
     - see below
   * - Fill cells, fill, final report, GDS
     - 13:57
     - 95 to 138%
     - 3.6
     - final report 11:58
   * - Fix stage
     - 36:30
     -
     - 8.3
     - repair 3:38, two rounds of about 11 min, final report 10:15
   * - Sign-off command, ``-j 5``
     - about 49 min
     -
     - about 19
     - mutants the last check, at 2,935 s
   * - Own checks, one after the other
     - 6:20
     -
     -
     - scan shift 145 s, the rest 2 to 83 s

The make ran from 12:03 to 18:15. Run 018 (``FLOW_THREADS=8 ECO_THREADS=8
THREADS=7``) started at 18:40 and ended after 4 hours 6 minutes:

.. list-table:: Revision steps in run 018
   :header-rows: 1
   :widths: 40 16 44

   * - Step
     - Wall time
     - Note
   * - ECO A script
     - 3:10
     - 18:40:12 to 18:43:22
   * - ECO A routing, five rounds
     - 75:00
     - sessions 18.2, 7.4, 9.8, 11.2 and 10.6 min, checks 3.7 to 5.1 min, peak 14.6 GB
   * - ECO A final report, GDS, fix stage
     - 15:14
     - final report 10:24, fix stage unchanged (4:09)
   * - Synthesis of revision A's RTL
     - 4:47
     - runs after the routing inside ``make eco-a``
   * - ECO B script
     - 3:59
     - 20:18:41 to 20:22:40
   * - ECO B routing, five rounds, not converged
     - 133:37
     - sessions 14 to 27 min, checks 10.3 to 11.6 min (36 to 40 tiles at about 17 s a tile), peak 15.5 GB
   * - Base sign-off, ``--release -j 7`` (by hand, beside ECO A)
     - 39:16
     - mutants the last check, at 2,356 s
   * - Revision A sign-off, ``--release -j 7`` (by hand, beside ECO B)
     - 42:20
     - 20:21:05 to 21:03:25
   * - Revision A views (by hand, beside ECO B)
     - 10:58
     - the base's took 12:38 in run 017
   * - Own checks of the base and revision A, at the end
     - 10:21
     - 22:36:17 to 22:46:38

scripts/signoff.sh already starts each sign-off run in the background beside
the build of the next revision. The own checks of every revision wait until
the last build has ended, and the views are not part of ``make signoff``.

The sum of the steps that follow one another gives the length of a release
run today, with revision B's routing cut off at its fifth round and its final
report, fix stage and sign-off taken at revision A's times:

.. list-table:: Release run from the figures of runs 017 and 018
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Minutes
   * - Base to global route
     - 47
   * - Base detailed route
     - 219
   * - Base fill, final report, GDS, fix stage
     - 50
   * - Revision A (ECO, routing, report, fix, RTL synthesis)
     - 99
   * - Revision B (five rounds, report, fix, RTL synthesis)
     - 158
   * - Revision B sign-off
     - 42
   * - Own checks of three revisions
     - 16
   * - Total
     - 631 (10 h 31 min)

Detailed routing is a third of it and the two revisions' routing rounds
another third.

Detailed routing of the base
----------------------------

The router's passes in run 017 (5_2_route.log, 12 threads):

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16 22

   * - Pass
     - Violations after
     - Wall time
     - CPU
     - Peak (GB)
   * - Pin access
     -
     - 5:01
     - 11.7 cores
     - 1.6
   * - Track assignment
     -
     - 0:52
     -
     - 3.6
   * - 0
     - 22,233
     - 40:29
     - 10.7 cores
     - 28.1
   * - 1
     - 3,529
     - 1:06:29
     - 10.1 cores
     - 31.6
   * - 2
     - 2,685
     - 47:22
     - 10.1 cores
     - 31.6
   * - 3
     - 87
     - 29:15
     - 9.4 cores
     - 31.6
   * - 4 to 7 (guide tiles)
     - 13, 11, 10, 10
     - 7:42
     - 1.6 to 3.5 cores
     - 28.5
   * - 8 (stubborn tiles)
     - 0
     - 19:28
     - 9.5 cores
     - 29.6

Passes 0 to 3 take 3 hours 4 minutes. Pin access found an access point for
every one of the 264,671 standard-cell pins (``#stdCellPinNoAp = 0``), but
only 130 of the 16,148 access points it generated are planar, against 13,480
via access points. Nearly every pin is therefore reached by a V1 cut and an
M2 stub, and pass 0 placed 233,848 V1 cuts for 10,264 um2 of cells.

After pass 0, by layer and type::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    274      0    343      0      9      0     11      0
   EOL                  0    905      0    162      0    159      0     16      0      2      0      0
   Metal Spacing      122    388      0   1879      0    393      0    188      0      8      0      0
   Recheck             10   3745      0   2282      0    713      0    160      0     26      0      5
   Short                0    982     40    387     21    419     45    320      5     17      1      0
   eolKeepOut           0   6873      0    495      0    734      0     87      0      6      0      0

.. list-table:: Pass-0 violations by layer
   :header-rows: 1
   :widths: 20 14 12 54

   * - Layer
     - Count
     - Share
     - Largest types
   * - M2
     - 12,893
     - 58%
     - end-of-line keep-out 6,873, Recheck 3,745, short 982, end of line 905
   * - M3
     - 5,205
     - 23%
     - Recheck 2,282, spacing 1,879
   * - M4
     - 2,419
     - 11%
     - end-of-line keep-out 734, Recheck 713, short 419, spacing 393
   * - M5
     - 771
     - 3%
     - short 320, spacing 188
   * - V2 to V6
     - 749
     - 3%
     - cut spacing on V3 (274) and V4 (343)
   * - M1, M6, M7
     - 196
     - 1%
     -

Recheck is not a rule of the kit but the router's mark for a place it must
route again. The same types are the ones that last. Pass 2 removed only 177
of the 1,113 M2 end-of-line keep-outs and 152 of the 721 M3 spacing markers,
which were then 936 and 569 of its 2,685.

The logs point to three causes, in this order:

1. Pin access on M2. M2 holds 58% of the markers, and its end-of-line
   keep-out (``EOLKEEPOUT 0.025 EXTENSION 0.0 0.0125 0.031``) and its
   end-to-end spacing (``ENDOFLINE 0.025 ... ENDTOEND 0.031``) apply between
   the tips of the short M2 stubs that every pin needs. Two pins of
   neighbouring cells in one row put their stubs on the same M2 track within
   a few tens of nanometres. The same trap on ASAP7 M2 is described in the
   OpenROAD issue "drt: pin access issues with EOL rules". Global route sees
   none of it: M2 used 43% of its derated capacity (15% of its tracks) with
   no overflow.
2. Local cell density. Global placement reached its target density of
   0.5716 (0.56 plus the timing-driven growth) while the minimum feasible
   density was 0.42 (3_3_place_gp.log)::

      [INFO GPL-1004] Minimum Feasible Density        0.4200 (cell_area / free_area)
      [INFO GPL-1007]     - For 90% usage of free space: 0.4733

   so the cells sit in clusters at 57% and about a quarter of the free area
   is left nearly empty. The pin density where the cells are, not the
   average, sets the M2 and M3 demand at pin access. The placer's own
   routability check read a weighted congestion of 0.98 against its target
   of 1.01 and inflated nothing, because its estimate has neither the
   global-route layer adjustments (flow/grt_pre.tcl) nor pin access.
3. The M2 to M5 stacks of the power grid. Every crossing of an M2 rail with
   an M5 strap of the same net carries a V2, V3 and V4 stack with M3 and M4
   pads, at a strap pitch of 2.7 um. The router reads 103,547 fixed M3
   shapes, 78,117 on M4 and 69,024 V3 cuts before it routes anything, most
   of them the grid's, since the cells' pins are on M1. The
   cut spacing markers on V3 and V4 (617) and part of the M3 spacing markers
   lie on these layers, and three of the eleven markers in the pass-5 report
   (5_route_drc.rpt-5.rpt) are against VDD or VSS on M3 and M4::

      violation type: Metal Spacing
        srcs: net:net9806 net:VSS
        bbox = (34.0200, 286.9790) - (34.0380, 286.9930) on Layer M3

   Run 011 rebuilt the grid with M5 straps at 2.7 um (5.4 um was the other
   candidate), and its record already traced the slower convergence (2,685
   markers after pass 2 against run 009's 1,471) to the M2 to M5 stacks,
   which the 2.7 um pitch made twice as dense.

The time of passes 1 to 3 follows the pass-0 count. Run 008 (19,495 after
pass 0, 14 threads, the machine of runs 006 to 014) took 26, 40, 25 and 12
minutes for passes 0 to 3. Scaled by 1.37 for this machine (runs/017) and by
14/12 for the threads, that gives 42 minutes for pass 0 against 40 measured,
and 123 minutes for passes 1 to 3 against 143 measured, 16% more for 14%
more markers. Pass 0 costs about 40 minutes whatever it finds, and passes 1
to 3 cost about 0.39 s for each of its markers. This rests on two runs and is
an estimate.

What the logs do not show
~~~~~~~~~~~~~~~~~~~~~~~~~

No saved report places the pass-0 markers. The stage's arguments include
``-drc_report_iter_step 5``, which wrote 5_route_drc.rpt-5.rpt (11 markers
after pass 5) and nothing for pass 0, and the final 5_route_drc.rpt is
empty. So the logs cannot tell whether the markers lie between abutting
cells, beside the grid's stacks, in the memory columns or in the crossbar
strip, nor which modules they belong to.

Two ways to read them, both in a build folder of their own:

- One pass only: the flow's detailed route from run 017's 5_1_grt.odb with
  ``DETAILED_ROUTE_ARGS="-droute_end_iter 1 -verbose 1"``. The variable
  replaces the arguments that ORFS would otherwise give, so the iteration
  limit must be written in it. The final report then holds the 22,233
  markers with their nets and boxes, which can be counted by 20 um tile, by
  module and by whether VDD or VSS is one of the sources. It costs pin
  access, track assignment and pass 0: about 47 minutes on 12 threads at
  28 GB, which leaves no room beside it for a sign-off run. The limit's
  counting was not read in the router's source, so check in the stage log
  that pass 1 did not start (with pass 1 the run takes about 1 h 55 min).
- Every pass of a full route: ``-drc_report_iter_step 1`` (with
  ``-droute_end_iter 12 -verbose 1`` written out) writes a report after each
  pass from the first on, so pass 1's 3,529 markers can be read at no extra
  time in any trial that routes fully.

The sign-off runs' memory is not printed in the logs read here, and neither
are the own checks' and the views'. The memory sums below take 19 GB for a
sign-off run, the figure of a release check in runs/016 (runs/014 read about
13 GB for a first sign-off run), and the final report's 3.6 GB for an own
check or the views, as an estimate. Why the router's check of a 20 um tile
in an ECO round takes about 17 s is not in the logs either.

Proposals
---------

Schedule
~~~~~~~~

The order of the builds is fixed: revision A starts from the fixed base, and
revision B's frozen reference is revision A's database. What can move is
everything that waits beside them:

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Phase
     - Beside it
     - Memory (GB)
     - Cores
   * - Base to global route (47 min)
     - Yosys of revision A's and revision B's RTL and patches, today inside
       ``make eco-a`` and ``make eco-b`` after the routing
     - 3.0 + 0.5 + 0.5
     - 6 + 1 + 1
   * - Base detailed route
     - nothing
     - 32.4
     - 12 to 14
   * - Revision A's build
     - base sign-off, then the base's own checks and views, one after the
       other
     - 15 + 19 + 3.6 = 37.6
     - 8 + 7 + 1
   * - Revision B's build
     - revision A's sign-off, then its own checks and views
     - 15.5 + 19 + 3.6 = 38.1
     - 8 + 7 + 1
   * - Revision B's sign-off
     - revision B's own checks and views
     - 19 + 3.6 = 22.6
     - 12 + 1

Each phase stays at or under 38 GB of the machine's 50. No phase may put a
sign-off run beside the base's detailed route (32.4 + 19 = 51 GB). This
takes the revisions' RTL synthesis (9 minutes) and every own check
(16 minutes) off the critical path, and keeps the views off it. Two more
steps follow from the CPU columns, but neither has been measured: the ECO
builds at 12 threads with the sign-off runs beside them at ``-j 3`` (a
sign-off run beside a build only has to end before the build does), and
revision B's sign-off, which runs alone, at ``-j 12``.

Base settings
~~~~~~~~~~~~~

Each change below alters the base database from placement on. The closed
base would have to be closed again: setup at SS (+23.1 ps), hold at FF
(+8.6 ps), the EX5 reserve (124.4 ps against at least 100), the static drop
(0.71%), the own checks and the sign-off command, and both ECO scripts run
again on the new base.

.. list-table::
   :header-rows: 1
   :widths: 20 28 26 26

   * - Change
     - Why, from the figures
     - Risk
     - Cheapest run that shows it
   * - ``PLACE_DENSITY`` from 0.56 to 0.48
     - cells clustered at 0.57 where 0.42 is feasible and 0.47 uses 90% of
       the free area, and M2 pin access is 58% of pass 0
     - longer wires, which cost setup at SS, the EX5 reserve and the
       crossbar's read cycle
     - placement through repair (17 min, 1.8 GB) for HPWL, placed timing
       and the EX5 estimate, then global route (22 min more) for M2 and M3
       demand
   * - ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``
     - M2 tip-to-tip rules between stubs of abutting cells (6,873
       end-of-line keep-outs, 905 end of line, 982 shorts on M2)
     - about 18% more width a cell (0.60 um on average), so local density
       rises unless the density above falls too, and timing as above
     - detailed placement (2 min): displacement, then the pass-0 count
   * - M5 straps at 5.4 um (half the M2 to M5 stacks)
     - V3 and V4 cut spacing (617), M3 and M4 spacing and shorts beside
       VDD and VSS, and run 011's slower convergence
     - static drop: 1.40% on VDD and 1.21% on VSS on run 009's placement
       (runs/011), under the 2% limit but with half the margin, and the
       grid's derivation in doc/spec.rst (Power grid) changes
     - floorplan through the static drop at placement (25 min): drop and
       global-route capacity of M3 to M5
   * - Detailed route on 14 threads
     - passes 0 to 3 use 9.4 to 10.7 of 12 cores, and run 009 peaked at
       30.7 GB on 14 against run 011's 32.0 on 12
     - the databases have matched byte for byte only at 12 threads (runs/017)
     - the flow through global route on 14 threads, with the stage hashes
       compared against run 017's

The first two act on the largest cause and are best tried together, since
padding alone raises the local density. None of the placement or
global-route figures shows pin-access markers, so each trial needs the
one-pass route above (47 minutes at 28 GB, alone) to be judged: about
1.5 hours for placement, tree, global route and pass 0. A trial is worth a
full route when its pass-0 count falls to about half, because passes 1 to 3
would then take about 70 minutes in place of 143.

Cutting the route off before the stubborn-tiles pass (19 min for the last
10 markers) is not proposed: the fix stage's rounds cost 11 minutes each and
see held nets only as special wiring, as run 018 showed.

Expected time
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Case
     - Release run
   * - Today (runs 017 and 018, revision B cut off at round 5)
     - 10 h 31 min
   * - Schedule only (synthesis, own checks and views beside the builds)
     - 10 h 06 min
   * - With ECO builds on 12 threads and the last sign-off on 12 (estimate)
     - about 9 h 05 min
   * - With the base's pass-0 count halved and 14 threads (estimate)
     - about 7 h 40 min
   * - With ECO routing that also converges in two rounds (estimate)
     - about 6 h 05 min

Only the second line rests on measured times alone. The others are
estimates from the CPU figures and from the model of passes 1 to 3 above.
The 6-hour limit is not met by the schedule and the base's settings. It
comes within reach only if each revision's routing also converges in two
rounds, which needs the change of ECO routing method that runs/018 asks for
(revision B does not converge in five rounds today), and if the base's
pass-0 count falls by more than half. The release run waits on both.

Not checked
-----------

Nothing was run. The thread scaling of the sign-off command, the ECO rounds
and the router beyond 12 threads is assumed, not measured. The effect of
each proposed setting on the pass-0 count is unknown until the one-pass
route is run. The memory of the sign-off runs, own checks and views is taken
from earlier records or estimated, not read from these runs' logs.
