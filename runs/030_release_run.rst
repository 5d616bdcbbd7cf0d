Run 030: One make signoff with the release bars from an empty build folder
==========================================================================

Run 030 is one ``make signoff`` of the base, revision A and revision B with
the release bars, from a new checkout at commit f569cc7 and an empty build
folder under /var/cache. The command was::

    make signoff SIGNOFF_ARGS=--release FLOW_THREADS=12 ECO_THREADS=8 THREADS=5

It started at 14:58:47 UTC. The files that the run reads are those of
f569cc7; only runs/, the README and the integration note, which the flow and
the sign-off command do not read, changed in the checkout while it ran.
The SRAMs have only a typical view, so every timing, power and IR figure
that involves them is an estimate.

The base and revision A came out byte for byte equal to release 1.0's
databases and gave SIGNOFF PASS with the release bars. This machine ran the
steps about 1.85 times slower than run 026's, so the make reached ECO B only
after 4 hours 40 minutes; this record was committed with ECO B's
routing still going, and revision B has no verdict from this run.

Time of the run
---------------

This machine took about 1.85 times as long as run 026's for the same steps:
synthesis 3 min 57 s against 2 min 11 s, and the base's detailed routing
2 h 12 min 18 s against 1 h 11 min 51 s, with the same 22,233 violations
after the router's first pass and the same peak of 32.5 GB.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - End (UTC)
     - Wall time
   * - Synthesis
     - 15:03:24
     - 4:37
   * - Floorplan, placement, clock tree, global route
     - 15:39:45
     - 36:21
   * - Detailed route (12 threads)
     - 17:52:08
     - 2:12:18 for the step; peak 32.5 GB
   * - Fill, final report, GDS
     - 17:59:59
     - 7:51
   * - Fix stage: 8 cells changed (1 hold buffer among them), 13 nets
       routed again, no Vt-swapped cell
     - 18:23:17
     - 23:18
   * - Base views (7 min), then its sign-off run (``-j 5``), beside ECO A
     - 19:13:39
     - 50:22
   * - ECO A: five routing rounds, fix stage, report and GDS, then revision
       A's RTL synthesis
     - 19:38:56
     - 1:15:39
   * - Revision A views, then its sign-off run, beside ECO B
     - 20:31:32
     - 8 min and 44:37
   * - ECO B (started 19:39)
     - not ended at this commit
     -

Base
----

The fixed database has SHA-256 ae1c660f81947c5a245b337c2138a57655e46ccfd001c205e832e078f1129544,
equal to release 1.0's (runs/026) and run 029's.

The base's views were written by 18:30:04 (about 7 minutes), and its sign-off run (``-j 5``, in
the checkout, beside ECO A) ended at 19:13:39 after 2,613 s, its last check
being the mutants. It gave::

    SIGNOFF PASS alu_tile: 30 passed; not applicable: frozen, antenna, levels, faults

with ``release`` set in its report, the same verdict and figures as run 028.
Setup func +23.1 ps at SS (``ex1_read[2]`` of slice 2 into its ALU's
``multiplier[6]``), and +226.4 and +290.7 ps at TT and FF on output paths;
shift +781.3/+858.6/+900.0 ps. Hold func +34.4/+20.2/+8.6 ps, shift
+11.9/+12.5/+8.6 ps. IR drop 0.71% on VSS (5 mV) and 0.57% on VDD (4 mV).
71.13 mW on the FFT workload. 67,458 cells synthesized, 10,264 um2 of cells,
507 mm of wire. Routing: 0 opens of 71,209 signal nets, 0 shorts, 0
violations. LVS: 0 shorts, 0 opens of 71,211 nets. Port skew of clk 40.5 ps
at SS (at most 50.9).

Revision A
----------

ECO A's routing rounds found 13, 1, 1 and 0 markers on routed and held nets
after rounds 2 to 5, as in runs 018, 024 and 026. Revision A's database has
SHA-256 7bc21a887f6bd0c3956f71e5ae8c6f5f7c3cea9579bace23b7328bf7acc373fc,
equal to release 1.0's (runs/026) and run 029's.

Revision A's views were written by 19:46:55, and its sign-off run from the
patched copy ended at 20:31:32. It gave::

    SIGNOFF PASS alu_tile_eco_a: 30 passed; not applicable: lock, antenna, levels, faults

with ``release`` set, the same verdict and figures as run 028. Setup func
+23.1 ps at SS, +226.5 and +290.7 ps at TT and FF on output paths; shift
+781.3 ps at SS. Hold func +34.4/+20.2/+8.7 ps, shift +12.0/+12.5/+8.7 ps.
71.13 mW, 10,274 um2 of cells, 67,528 cells synthesized, 0% moved.

Own checks of the base and revision A
-------------------------------------

Since the make runs the own checks only after all three sign-off runs, they
were run by hand on the base and revision A from 20:33 to 20:42, beside ECO
B, with the commands that ``scripts/signoff.sh`` uses. All passed:
four-state reset (on each RTL); scan shift through all 16 chains with no
SRAM enabled or changed; check-layout (SLVT share 0.47%, 337 cells; chains
of 647 and 648 flops on clk and 117 on ring_clk); clock reports at SS and
FF (clk registers 464.3 ps mean at SS, spread 112.4 ps on revision A, SRAM
clock pins 38.0 ps before the register mean; port registers 479.3 ps mean
on the base); and the base's EX5 reserve, +124.4 ps against 100 ps.

Revision B
----------

``make eco-b`` started at 19:39 with ECO B's script on revision A. Its five
routing rounds ended at 21:56:43 (2 h 15 min). The routed ECO B's database
(variant eco_b_routed) has SHA-256
1c547433b96cfc357c22fc01912449511abd727bbeab51a0feff90c33aabcf53, equal to
run 029's. The saves of rounds 3 to 5 left 32, 21 and 21 markers at the
check's worker edges to sign-off (FLW-0989): 49 on M2, 16 on M4 and 9 on
M5, naming (a marker between two nets counts for each) ``ex5_pack[1]`` of ALU 4 (30), ``u_config/_003_`` (12),
``accumulator[26]`` of ALUs 0 and 1 (10 each), ``ex5_pack[2]`` of ALU 3 (9),
``accumulator[17]`` of ALU 2 against ``u_config/eco_b_068`` (3 each) and
``accumulator[25]`` of ALU 1 (1). Revision B's three fix stages ended at
22:31:22, and its database (variant eco_b) has SHA-256
0a26c132f906e438313f9a2fb5925c4fded0ee22d3e9276b13c2d21065247cf9, equal to
run 029's, from which views/eco_b and the layout picture were made. Its
sign-off run had not ended when this record was committed, so revision B
has no verdict in run 030 yet, and its own checks, which ``scripts/signoff.sh`` runs
after all three sign-off runs, have not run.
