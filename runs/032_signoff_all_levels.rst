Run 032: One make signoff with the release bars gives SIGNOFF PASS at all three levels
======================================================================================

Run 032 is one ``make signoff`` of the base, revision A and revision B with
the release bars, from a clean checkout of commit edb0dc0 and an empty build
folder under /var/cache (15 cores, 47 GiB). The command was::

    make signoff SIGNOFF_ARGS=--release FLOW_THREADS=12 ECO_THREADS=8 THREADS=5

It started at 17:17:10 UTC and ended at 22:52:58 with exit status 0:
5 hours 35 minutes 47 seconds (``/usr/bin/time``), with a peak of 31.3 GB in the base's detailed
routing. No file that the flow or the sign-off command reads changed in the
checkout while it ran. The SRAMs have only a typical view, so every timing,
power and IR figure that involves them is an estimate.

Each of the three routed databases came out byte for byte equal to run
030's, and revision B's to run 029's, from which views/eco_b and the layout
picture were made:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - SHA-256 of the final database (6_final.odb)
   * - Base (fixed)
     - ae1c660f81947c5a245b337c2138a57655e46ccfd001c205e832e078f1129544
   * - Revision A (eco_a)
     - 7bc21a887f6bd0c3956f71e5ae8c6f5f7c3cea9579bace23b7328bf7acc373fc
   * - Revision B, routed (eco_b_routed)
     - 1c547433b96cfc357c22fc01912449511abd727bbeab51a0feff90c33aabcf53
   * - Revision B (eco_b)
     - 0a26c132f906e438313f9a2fb5925c4fded0ee22d3e9276b13c2d21065247cf9

Time of the run
---------------

This machine ran the steps at the pace of run 026's, not run 030's, which
was about 1.85 times slower.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - End (UTC)
     - Wall time
   * - Synthesis
     - 17:20:03
     - 2:53
   * - Floorplan, placement, clock tree, global route
     - 17:43:23
     - 23:20
   * - Detailed route (12 threads)
     - 18:56:55
     - 1:13:11; peak 31.3 GB
   * - Fill, final report, GDS
     - 19:03:26
     - 6:31
   * - Fix stage
     - 19:19:14
     - 15:48
   * - Base views, then its sign-off run (``-j 5``), beside ECO A
     - 19:51:55
     - 4:24 and 28:17
   * - ECO A: five routing rounds, fix stage, report and GDS, then revision
       A's RTL synthesis
     - 20:07:22
     - 48:08
   * - Revision A views, then its sign-off run, beside ECO B
     - 20:44:40
     - 5:43 and 31:35
   * - ECO B: five routing rounds with saves, report and GDS
     - 21:39:34
     - 1:32:12
   * - ECO B's three fix stages, then revision B's RTL synthesis
     - 22:00:51
     - 18:36 and 2:41
   * - Revision B views, then its sign-off run
     - 22:39:19
     - 6:13 and 32:15
   * - Own checks of the three levels
     - 22:52:58
     - 13:39

Verdicts
--------

The make's three ``signoff run ... --release`` runs gave::

    SIGNOFF PASS alu_tile: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS alu_tile_eco_a: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS alu_tile_eco_b: 30 passed; not applicable: lock, antenna, levels, faults

each with ``release`` set in its report.

.. list-table:: Figures of the make's sign-off runs (SS/TT/FF)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Base
     - Revision A
     - Revision B
   * - Setup func (ps)
     - +23.1/+226.4/+290.7
     - +23.1/+226.5/+290.7
     - +5.7/+190.5/+257.4
   * - Setup shift (ps)
     - +781.3 at SS
     - +781.3 at SS
     - +781.9 at SS
   * - Hold func (ps)
     - +34.4/+20.2/+8.6
     - +34.4/+20.2/+8.7
     - +33.2/+19.9/+6.3
   * - Hold shift (ps)
     - +11.9/+12.5/+8.6
     - +12.0/+12.5/+8.7
     - +12.2/+13.3/+6.3
   * - Cells synthesized; added; moved
     - 67,458
     - 67,528; 100; 0%
     - 67,013; 232; 0%
   * - Cell area (um2)
     - 10,263.5
     - 10,274.5
     - 10,298.7
   * - Power, FFT workload (mW, estimate)
     - 71.13
     - 71.13
     - 71.17
   * - IR drop, worse rail (estimate)
     - 0.71% (5.0 mV)
     - 0.71% (5.0 mV)
     - 0.71% (5.0 mV)
   * - Port skew of clk at SS (ps)
     - 40.5
     - 40.1
     - 38.7
   * - Wire (mm)
     - 507.4
     - 507.9
     - 512.7

Revision B's routing
--------------------

ECO B's five routing rounds started at 20:07 and ended at 21:39:34. The
router's check of the saved wires found 19, 1 and 0 markers on routed and
held nets after rounds 3, 4 and 5. The saves of rounds 3 to 5 left 74
markers at the check's worker edges to sign-off (FLW-0989), as in run 030.
The first fix stage changed 6 cells and routed 10 nets again (0 markers);
the second and third changed nothing.

Own checks
----------

``scripts/signoff.sh`` printed::

    signoff.sh: own checks passed: base:fourstate base:scan-shift base:check-layout base:clock-report-slow base:clock-report-fast base:ex5-reserve eco_a:fourstate eco_a:scan-shift eco_a:check-layout eco_a:clock-report-slow eco_a:clock-report-fast eco_b:fourstate eco_b:scan-shift eco_b:check-layout eco_b:clock-report-slow eco_b:clock-report-fast eco_b:saturation-flags
    signoff.sh: own checks open in signoff/pending: none
    signoff.sh: own checks failed: none

Revision B's layout checks were also run by hand, with the same commands,
as soon as its database existed (21:58 to 22:02), and gave the figures
that were not measured on it before:

- ``make scan-shift STITCH_REPORT=``: PASS, 16 chains, no SRAM enabled or
  changed.
- ``make check-layout``: PASS. Chain 10 of 651 flops and chain 11 of 649,
  the others of 647 or 648 on clk and chain 15 of 117 on ring_clk; 9,834
  of 9,834 scan flops on a chain. SLVT share 0.47% (338 cells); final
  utilization 47.98% with taps.
- ``make clock-report``: clk registers (9,717 clock pins) 466.7 ps mean at
  SS (421.7 to 531.8, spread 110.1) and 286.8 ps at FF; port registers
  480.2 ps at SS (spread 30.3) and 297.6 ps at FF; SRAM clock pins 38.3 ps
  before the register mean at SS (estimate); ring_clk 99.9 ps at SS.

Revision B's ``--record`` run
-----------------------------

``signoff run signoff/alu_tile_eco_b.toml -j 5 --record`` ran in a second
patched copy (build/eco_b/rec, from ``make eco-b-source``) beside the make's
``--release`` run, from 22:07 to 22:39:44, and gave::

    SIGNOFF PASS alu_tile_eco_b: 29 passed; not applicable: lock, antenna, levels, faults, record

It wrote revision B's 18 figures to runs/signoff.csv equal to the rows
already committed, so that file does not change.

Not run or not checked
----------------------

- ``signoff lock`` and ``make release-manifest`` were not run after the
  make.
- The fourstate check on revision B ran only inside the make.
- CI was not run on this commit before it landed; only runs/, the README
  and the integration note changed.
