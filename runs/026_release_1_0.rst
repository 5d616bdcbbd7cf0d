Run 026: Release 1.0
====================

Run 026 is release 1.0: one ``make signoff`` of the base, revision A and
revision B from a fresh clone and an empty build folder, with the release bars
in the make's own sign-off runs. The clone was made at commit a2f1296 on the
present machine (15 cores, 47 GiB), with ``build/`` linked to an empty folder
under /var/cache. No file in the clone changed during the run. The command
was::

    make signoff FLOW_THREADS=12 ECO_THREADS=8 THREADS=5 SIGNOFF_ARGS=--release

It started at 03:06:11 UTC and ended at 07:35:14 with exit status 0: 4 hours
29 minutes 3 seconds (``/usr/bin/time``), with a peak of 32.5 GB in the base's
detailed routing. The make's three ``signoff run ... --release`` runs gave
SIGNOFF PASS on each configuration, and every own check passed. ``signoff
lock`` in the checkout at a2f1296 then gave LOCK PASS (0 of 1 locked files
missing or changed), and ``make release-manifest`` in the clone listed every
build-only result. The SRAMs have only a typical view, so every timing, power
and IR figure that involves them is an estimate.

Time of the run
---------------

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - End (UTC)
     - Wall time
   * - Synthesis
     - 03:08:22
     - 2:11
   * - Floorplan, placement, clock tree, global route
     - 03:27:49
     - 19:27
   * - Detailed route (12 threads)
     - 04:39:40
     - 1:11:51 for the step, 1:08:35 for the router; peak 32.5 GB
   * - Fill, final report, GDS
     - 04:44:53
     - 5:13
   * - Fix stage
     - 04:59:09
     - 14:16
   * - Base views, then its sign-off run (``-j 5``), beside ECO A
     - 05:26:27
     - 4:19 and 23:00
   * - ECO A: five routing rounds, fix stage, report and GDS, then revision
       A's RTL synthesis
     - 05:39:25
     - 40:16
   * - Revision A views, then its sign-off run, beside ECO B
     - 06:09:41
     - 4:33 and 25:43
   * - ECO B: three routing rounds, report and GDS, fix stage in three
       rounds, then revision B's RTL synthesis
     - 06:54:29
     - 1:15:04
   * - Revision B views, then its sign-off run
     - 07:26:26
     - 4:53 and 27:03
   * - Own checks of the three configurations
     - 07:35:14
     - 8:48

The whole run took 4 hours 29 minutes, within the 6 hours of a working
session. The estimate from runs 024 and 025 had been about 4 hours 34
minutes. Detailed routing of the base (1 h 12 min) and ECO B (1 h 15 min) are
the two longest steps. Revision B's sign-off run and the own checks run with
nothing beside them, on 5 of the 15 cores.

Base
----

Detailed routing left 22,233 violations after its first pass and none after
its last, as in runs 017, 022a and 024. The fix stage changed 8 cells and
routed 13 nets again, with no Vt-swapped cell (FLW-0973 put back 0 wires).
The make's sign-off run gave::

    SIGNOFF PASS alu_tile: 29 passed; not applicable: lock, frozen, antenna, levels, faults

with ``release`` set in its report. Setup func +23.1/+226.4/+290.7 ps
(SS/TT/FF), shift +781.3/+858.6/+900.0 ps; hold func +34.4/+20.2/+8.6 ps,
shift +11.9/+12.5/+8.6 ps. IR drop 0.71% on VSS (5 mV) and 0.57% on VDD.
71.13 mW on the FFT workload. 67,458 cells synthesized, 10,264 um2 of cells,
507 mm of wire. 0 opens, 0 shorts and 0 rule violations in the routing check,
and 0 DRC markers judged. The own checks passed: four-state reset, scan
shift, check-layout, clock reports at SS and FF, and the EX5 reserve.

Revision A
----------

ECO A moved 2 carry-in pins in ALU 0 and 4 in each other ALU, and added 100
cells. Its routing rounds found 13, 1, 1 and 0 markers on routed and held
nets after rounds 2 to 5, as in runs 018 and 024. The make's sign-off run
from the patched copy gave::

    SIGNOFF PASS alu_tile_eco_a: 30 passed; not applicable: lock, antenna, levels, faults

Setup func +23.1/+226.5/+290.7 ps, shift +781.3/+858.6/+900.0 ps; hold func
+34.4/+20.2/+8.7 ps, shift +12.0/+12.5/+8.7 ps. IR drop 0.71% (5 mV). 71.13
mW. 0% of cells moved. The own checks passed: four-state reset on its RTL,
scan shift, check-layout, and clock reports at SS and FF.

Revision B
----------

ECO B moved 7 cells with M2 shapes clear of kept M2 wires (flags 0 to 4,
eco_b_131 and eco_b_148, FLW-0942) and added 150 cells. Its routing rounds
changed the wires of 0, 5 and 5 untouched nets (FLW-0982), and the router's
check of the saved wires found 15 markers on routed and held nets after round
2 and none after round 3, as in run 025. Its fix stage changed 97 cells, put
back 198 wires of nets of Vt-swapped cells, and routed 33 nets in three
rounds (3 markers, then 0). The make's sign-off run from the patched copy
gave::

    SIGNOFF PASS alu_tile_eco_b: 30 passed; not applicable: lock, antenna, levels, faults

Setup func +8.1/+209.7/+274.5 ps, shift +781.7/+858.8/+900.1 ps; hold func
+34.6/+20.2/+6.5 ps, shift +12.8/+13.1/+6.5 ps. IR drop 0.71% (5 mV). 71.16
mW. 0.0028% of cells moved. 66,693 cells synthesized, 10,290 um2 of cells,
513 mm of wire. The own checks passed: four-state reset on its RTL, scan
shift with the lengthened chains, check-layout, and clock reports at SS and
FF.

Release manifest
----------------

``make release-manifest`` in the clone (the GDS, netlist and SPEF that ``make
views`` writes, and the routed database; none of them is committed):

.. code-block:: text

    revision file                  bytes  sha256
    fixed    alu_tile.gds      126750272  41172428cf38813966e51a79b2dbae16199c866abbb9288ecfb1e4b243b5d173
    fixed    alu_tile.v         20112540  76d5c1745eb5835ec4682b18fcb9aa24df484874256ee87bb9be9dd0c69ee99d
    fixed    alu_tile.spef     125973118  64e27a723320a6c41ad6a48a01f570c3e38a77cd85a99c32f5c434b311df2adf
    fixed    6_final.odb       151054789  ae1c660f81947c5a245b337c2138a57655e46ccfd001c205e832e078f1129544
    eco_a    alu_tile.gds      126996562  3ee76e577b6a2d798c93a6162fdfa47ab17b3c99749f34b2c65723d290855f7c
    eco_a    alu_tile.v         20152273  7ba760957a3e6cd6a8f5de4fb1d4506f64682f377c1f04de1478721846249ac1
    eco_a    alu_tile.spef     126246137  26ffb23af9b4a2bd9a703a42f2f2ba26912093fa077120f1421d7fde6bed322c
    eco_a    6_final.odb       151247507  7bc21a887f6bd0c3956f71e5ae8c6f5f7c3cea9579bace23b7328bf7acc373fc
    eco_b    alu_tile.gds      127539882  deb565c5f10400e0db7424da46b349430c01ad37847ebd25a88b0d5a4847ca50
    eco_b    alu_tile.v         20179667  570bbd869900ac0dee69a0305f9b438071a0d9ab2ca0d6a015945adc63eb9b47
    eco_b    alu_tile.spef     126991752  c88733f350015e90d7a384ed6972048e8b924f0ede674fef6bc8c388e789c1d0
    eco_b    6_final.odb       151606922  af907cca2b1cbfbc9ecfe891c8956fbe508ca6b35e4258c311e5c2d57f800f04

The same script run on the build folder of runs 024 and 025 gave the same
checksums for the three routed databases and the three netlists. The SPEF
files differ only in their ``*DATE`` line, and the GDS files only in the
BGNLIB and BGNSTR records, which hold the dates of writing (206, 206 and 216
records in the base's, revision A's and revision B's GDS, compared record by
record by a script that is not kept in the repository). The release's results therefore
equal those of runs 024 and 025, which were built in two parts.

Revision B's cell count
-----------------------

Revision B synthesizes to 66,693 cells and revision A to 67,528, although ECO
B adds logic. This run's synthesis reports, which equal those of runs 024 and
025 byte for byte, show that most of the difference lies in modules whose RTL
ECO B does not change: each of the 22 crossbar selects maps to 58.28 um2 in
revision B against 59.59 um2 in revision A, and the 21 decoder tables to
1,369.7 um2 against 1,404.5 um2 in all, the address generation and register
file tables among them. The two modules' RTL and their instances are the same
in the two patched copies (ECO B changes seven RTL files, neither of these,
and in slice.sv only the ALU's ports). Why the mapper gives the same RTL a different result in the
two designs was not examined.
