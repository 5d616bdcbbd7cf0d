Run 017: The base from an empty build folder to SIGNOFF PASS
============================================================

Run 017 is the closing run of the base tile. A fresh clone of commit
412afb5 on a new machine, with ``build/`` linked to an empty folder, ran one
command::

    make signoff FLOW_THREADS=12 THREADS=5 REVISIONS=

which builds every stage from synthesis to the final report, runs the fix
stage on the routed database, then ``signoff run signoff/alu_tile.toml`` and
the project's own checks. ``REVISIONS=`` leaves the two ECO revisions out: at
this machine's routing speed the three revisions need more than one
working session (Timing of the run, below). Nothing else ran beside the
base's detailed routing. The SRAMs have only a typical view, so every timing,
power and IR figure that involves them is an estimate.

Run 015, the same command at commit a53056b on the machine of runs 011 to
014, had reproduced run 011's databases through global route and run
detailed routing into its second pass with the same 22,233 violations after
the first, when that machine was restarted; its build folder was lost with
it. Commit 412afb5, which run 017 built, differs from a53056b only in
flow/eco_b.tcl, which the base does not read.

The sign-off command on the fixed database (``-j 5``, about 50 minutes) ended::

    PASS  slack        36 of 36 items passed, 915 s
    PASS  ir           2 of 2 items passed, 2109 s
    PASS  drc          3 of 3 items passed, 2830 s
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2935 s
            note: survivor 94 (control): rtl/alu_tile.sv:135: ... core_reset stuck at 0 in 'run || flush || core_reset', in the logic of u_control_gate.enable
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS alu_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable here because the clone lies outside the
project's checkout; ``signoff run signoff/alu_tile.toml --only lock`` in the
checkout, with its own output folder, passed (2 of 2 items), and the clone's
limits file is the same file byte for byte. The record check passed against
run 012's rows of runs/signoff.csv: every figure is the same.

.. list-table:: Sign-off figures of run 017 (estimates where they involve the SRAMs)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run 017
   * - Setup at SS, TT, FF, func (ps)
     - +23.1, +226.4, +290.7
   * - Setup at SS, TT, FF, shift (ps)
     - +781.3, +858.6, +900.0
   * - Hold at SS, TT, FF, func (ps)
     - +34.4, +20.2, +8.6
   * - Hold at SS, TT, FF, shift (ps)
     - +11.9, +12.5, +8.6
   * - Static IR drop, worse rail
     - 0.71% (5.0 mV)
   * - DRC markers judged, 65 of 324 windows
     - 0
   * - Router violations
     - 0
   * - Placed cells, cell area, utilization
     - 71,484, 10,264 um2, 47.9%
   * - Wire, vias
     - 507 mm, 791,852
   * - Power, FFT workload
     - 71.1 mW (SRAMs' stated power 46.9 mW)
   * - clk arrival at the registers, SS
     - 464.2 ps mean
   * - FFT-256 cycles, read-to-write latency
     - 1,088, 7

Own checks
----------

``make signoff`` then ran the project's checks on the fixed database::

    signoff.sh: own checks passed: base:fourstate base:scan-shift base:check-layout base:clock-report-slow base:clock-report-fast base:ex5-reserve
    signoff.sh: own checks open in signoff/pending: none
    signoff.sh: own checks failed: none
    signoff.sh: base: signoff verdict PASS
    signoff.sh: eco_a: signoff verdict MISSING
    signoff.sh: eco_b: signoff verdict MISSING
    make: *** [Makefile:52: signoff] Error 1

``make ex5-reserve`` read +124.4 ps against the 100 ps reserve;
``make clock-report`` read the clk registers at 464.2 ps mean with 113.0 ps
spread at SS (285.2 ps and 80.4 ps at FF) and the port registers at 479.3 ps
with 30.4 ps spread; ``make check-layout`` found 16 chains of 117 to 648
flops and every one of the 9,829 scan flops on a chain; the scan shift passed
on all 16 chains. The same six checks, run by hand in folders of their own
beside the sign-off command, gave the same results, and ``make views`` wrote
the base's nine hand-off views in 758 s.

The make ended with an error although every verdict it was asked for passed:
the script's last step counted the verdicts of revisions A and B, which
``REVISIONS=`` had left out, as missing. The step now judges the base and
the revisions that ``REVISIONS`` names (a missing revision still fails the
run when it was to be built); the corrected step was tried on the three
cases, base alone, base and A, and the default, and exits 0, 1 and 1 with
only the base's verdict present. The run was not made again with it.



Stages
------

Elapsed seconds of each stage and the first 20 digits of the SHA-1 of its
database, as the flow's log table prints them (``make flow-times``), against
run 011 (the same flow, 12 threads, from an empty folder):

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 12 20

   * - Stage
     - Run 011 (s)
     - Run 011 database
     - Run 017 (s)
     - Run 017 database
   * - 1_synth
     - 25
     - ``7c2f65c6d1275dc178df``
     - 26
     - ``7c2f65c6d1275dc178df``
   * - 2_1_floorplan
     - 32
     - ``255782485666f1ec0ef8``
     - 32
     - ``255782485666f1ec0ef8``
   * - 2_2_floorplan_macro
     - 22
     - ``bf7292204c606e356584``
     - 22
     - ``bf7292204c606e356584``
   * - 2_3_floorplan_tapcell
     - 22
     - ``319d314a4418bcf3f80d``
     - 18
     - ``319d314a4418bcf3f80d``
   * - 2_4_floorplan_pdn
     - 33
     - ``b523c557eeb503fd6594``
     - 27
     - ``b523c557eeb503fd6594``
   * - 3_3_place_gp
     - 399
     - ``77388cf98979e52cfe9f``
     - 382
     - ``77388cf98979e52cfe9f``
   * - 3_4_place_resized
     - 64
     - ``22200c8e368e166d551a``
     - 93
     - ``22200c8e368e166d551a``
   * - 3_5_place_dp
     - 78
     - ``81e3568c28617d3e6ba5``
     - 103
     - ``81e3568c28617d3e6ba5``
   * - 3_6_place_repair_timing
     - 103
     - ``41fa94c508fee6056da1``
     - 141
     - ``41fa94c508fee6056da1``
   * - 4_1_cts
     - 434
     - ``63d48a80b419f9f1c85b``
     - 556
     - ``63d48a80b419f9f1c85b``
   * - 5_1_grt
     - 882
     - ``6a9fecf4763216cb1a58``
     - 774
     - ``6a9fecf4763216cb1a58``
   * - 5_2_route
     - 9,589
     - ``454d0f6da29e07463059``
     - 13,118
     - ``454d0f6da29e07463059``

Every database from synthesis to detailed routing is identical, byte for
byte, to run 011's, global route included (run 013's had differed from run
011's there in 24 bytes while giving the same figures; the cause was not
examined). Detailed routing passed through the same counts as in run 011,
22,233, 3,529, 2,685, 87, 13, 11, 10 and 10 violations after the eight
passes and none after the stubborn-tiles pass, with 507,427 um of wire and
791,689 vias. The same flow on this machine took 13,118 s against 9,589 s,
at 976% CPU and 32.4 GB peak: this machine routes about 37% slower than the
one of run 011, while placement and the tree ran at about the same speed.
The pass times (elapsed)::

    pin access 5:01, pass 0 40:29, pass 1 1:06:29, pass 2 47:22,
    pass 3 29:15, pass 4 3:00, passes 5 to 7 about 1:35 each,
    stubborn tiles about 18 min; 3:38:38 for the stage

Global route and the grid at placement
--------------------------------------

Global route's congestion report (5_1_grt.log), with no overflow on any
layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              333197        144679           43.42%             0 /  0 /  0
   M3              614060        276368           45.01%             0 /  0 /  0
   M4              707547        153844           21.74%             0 /  0 /  0
   M5              689207        221920           32.20%             0 /  0 /  0
   M6              572241         29032            5.07%             0 /  0 /  0
   M7              583584         50423            8.64%             0 /  0 /  0
   Total          3499836        876266           25.04%             0 /  0 /  0

The flow's static drop analysis at placement, before the tree
(3_8_place_ir.log; estimate, since it uses the SRAMs' stated power)::

   [INFO FLW-0925] VDD worst static drop 6.29 mV, 0.90% of 0.7 V (limit 2.0%)
   [INFO FLW-0925] VSS worst static drop 6.13 mV, 0.88% of 0.7 V (limit 2.0%)

Final report and fix stage
--------------------------

The flow's final report (12 minutes) read, with the flow's own extraction::

    worst slack max 19.3
    worst slack min -2.9

the same hold miss as in run 011, at the fast corner on ``scan_in[3]`` into
the first flop of its chain and on ``lane_in0_data[31]`` into its boundary
register: both registers sit on the free branch, which the extracted clock
wires made later than the global-route estimate (runs/011). The fix stage
repaired it on the extracted wires and routed only the nets it touched, as in
run 012, line for line::

    [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0970] 8 cells changed, 13 nets to route again
    [INFO FLW-0971] 13 nets to route, 71192 nets held
    [INFO FLW-0972] Round 1: 0 markers on routed nets, 0 held nets to route again
    [INFO FLW-0979] Router's check of 18 tiles of 20 um in 304 s: 5 markers on routed and held nets, 0 between routed nets only, 281 elsewhere
    [INFO FLW-0971] 15 nets to route, 71190 nets held
    [INFO FLW-0972] Round 2: 0 markers on routed nets, 0 held nets to route again
    [INFO FLW-0979] Router's check of 18 tiles of 20 um in 311 s: 0 markers on routed and held nets, 0 between routed nets only, 281 elsewhere

The stage took from 16:43 to about 17:25 on this machine: 4 minutes for the
repair, two rounds of about 11 minutes (5 of them the router's check), and
the fixed variant's final report and GDS.

What it decided
---------------

The base tile is closed: one ``make signoff`` from an empty build folder
gives SIGNOFF PASS at ``alu_tile`` and the project's own checks pass, and
signoff/pending is empty. The flow reproduces its databases byte for byte
across machines at 12 threads, so run 011's records of the grid, the scan
order and the EX5 reserve hold for this database.

On this machine the base alone took 6 hours 12 minutes from an empty folder, 3
hours 39 minutes of it in detailed routing. With both ECO revisions and
their sign-off, one release run of all three needs about 8.5 hours here,
which is more than one working session; the release run waits for a shorter
detailed route or shorter ECO routing rounds.
