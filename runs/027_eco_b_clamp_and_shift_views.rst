Run 027: Revision B's clamp on the rounded quotient, and the shift views
========================================================================

Run 027 builds revision B again with the mended ECO B, which decides a
saturation clamp on the rounded quotient, rebuilds the hand-off views of all
three configurations with each mode's sign-off constraints, and signs off
the base, revision A and revision B with the release bars. The base and
revision A pass. Revision B fails: four V1 shorts and eight open nets at
three Vt-swapped cells, and setup at SS into saturation flag 4.

Two faults of release 1.0 (run 026) caused it:

- Revision B set a saturation flag for a narrowing whose truncated quotient
  is -32769 and whose rounding carry brings it to -32768, for example S / 256
  = -32768.5 or -32768.25 at shift 8. The saturation select of the narrowing
  compares the truncated quotient with 16 bits, before the carry, and the
  flags took their clamp from it. The narrowed value was right, since the
  negative limit equals the rounded value.
- The views' generator read only flow/alu_tile.sdc for both modes, so the
  committed shift SDC of each configuration lacked the constant resets of
  flow/alu_tile_shift.sdc, with which sign-off times shift mode.

The SRAMs have only a typical view, so every timing, power and IR figure that
involves them is an estimate.

Build
-----

The machine had been replaced, so ``build/`` was linked to an empty folder
under /var/cache. ``make fix FLOW_THREADS=12`` built the base from the
checkout at commit 7da1dec (the ECO B mend, before the views change) and
``make eco-a FLOW_THREADS=8`` then built revision A; ``make eco-b
FLOW_THREADS=8`` built revision B at commit 2bc16bd. The flow stages' inputs
are the same as release 1.0's for the base and revision A. Their routed
databases came out byte for byte equal to run 026's (SHA-256 ae1c660f... for
the fixed base and 7bc21a88... for revision A, against the release manifest
in runs/026).

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - End (UTC)
     - Wall time
   * - Base through the fix stage (12 threads)
     - 22:46
     - 1:45:31, detailed route 65.6 min
   * - ECO A with its fix stage and revision A's synthesis (8 threads)
     - 23:28
     - 41:45
   * - Base views, then ``signoff run --release`` (``-j 5``) in the checkout
     - 23:16
     - 4:50 and 25:04
   * - Revision A views, then ``signoff run --release`` from its patched copy
     - 00:09
     - 4:33 and about 35 min, beside ECO B
   * - ECO B with its fix stage and revision B's synthesis (8 threads)
     - 00:59
     - 1:30:46
   * - Revision B views, then ``signoff run --release`` from its patched copy
     - 01:23
     - 4:26 and about 19 min (``-j 8``)

Before revision A existed, flow/eco_b.tcl ran once on the fixed base in a
folder of its own, to find a missing net or a script error early: it found
every port net, added 263 cells and touched 448 nets. That database was not
routed or used.

The mended ECO B
----------------

The ECO B RTL patch and the patch block clear the clamp when the carry
reaches bit 15 of a truncated 0x7fff and every accumulator bit from quotient
bit 16 up is set: then the truncated quotient is -32769 and the rounded one
-32768. The patch block takes, for each ALU, the saturation select, bit 15 of
the truncated and of the rounded quotient, accumulator bits 16 to 39 and the
EX5 shift. Synthesized alone it is 226 cells, against 118 before.

The new case ``alu_saturation_round`` runs ten narrowings in all five ALUs at
once, at shifts 8, 1 and 15: five whose truncated quotient -32769 rounds to
-32768, -32768 itself, two clamps to -32768, 32767.25 and 32767.5. On the
unmended RTL the bench fails it (runs 0 to 4: ``saturations`` 0x1f and
status 0x84, where the model gives 0x00 and 0x04); on the mended RTL the
bench passes 16 of 16 items. A vector test that is not kept in the
repository compared 25,040 narrowings (every shift, values around both
limits and random ones) with the model's rounding and found no mismatch in
the RTL's clamp or in the patch block's.

ECO B
-----

ECO B added 263 cells (226 of the patch and 37 hold buffers) and moved none
of 75,660 placed cells; it moved the five flag flops clear of kept M2 wires.
It touched 448 nets and routed 502 again. Its routing rounds changed the
wires of 0, 13 and 13 untouched nets, and the router's check of the saved
wires found 20 markers on routed and held nets after round 2 and none after
round 3. In the saves of rounds 2 and 3, 29 reports of 21 distinct markers
lay at the check's worker edges only and were left to sign-off (FLW-0989): end-of-line keep-outs and spacings on M2 and M4 around
u_config/eco_b_055, ex5_pack[2] of ALU 3, accumulator bits of ALUs 1 and 2
and a narrowing net of ALU 2.

Routed, the database missed setup by 358.9 ps at SS (total -997.3 ps), on
paths into the flags through the new clamp logic. The fix stage changed 88
cells (89 resized, 71 of them by a Vt swap in place, 14 buffers, 2 clones),
put back 113 wires of nets of Vt-swapped cells, and routed 80, 82 and 90 nets
in three rounds (the router's check of the saved wires: 16 markers after
round 2, none after round 3). It estimated +5.7 ps at SS after repair.

Revision B's sign-off run from its patched copy gave::

    SIGNOFF FAIL alu_tile_eco_b (not signed off): 25 passed; failed: routing, lvs, parasitics, slack, record; not applicable: lock, antenna, levels, faults

The equivalence check of the final netlist against revision B's RTL, the
bench (16 of 16 items), the gate-level bench (24 of 24), the frozen check,
DRC (0 markers judged) and the ECO budget (279 cells added, at most 400)
passed. The failures:

- Routing and LVS: 4 shorts on V1 and 8 open nets, with 8 M1 minimum-area
  and 11 M1 short markers, all at the pins of three cells:
  ``g_slice[3]`` and ``g_slice[4]`` ``u_alu/_858_`` (OA211x2, pins B and C)
  and ``u_config/eco_b_267`` (OA31x2, pin A3), with ``u_config/eco_b_058``.
  In revision A and in ECO B's routed database these cells are RVT; the fix
  stage swapped all three to SLVT in place (``_858_`` of ALU 2 too, which
  shows no fault), and it put back the wires of the swapped cells' nets
  across the incremental route. The RVT and SLVT abstracts of OA211x2 differ
  only in their Vt layers, so the pins did not move. The same repair also
  swapped commutative input pins on 8 cells (RSZ-0043): on
  ``u_config/eco_b_267`` nets eco_b_053 and eco_b_054 trade pins A2 and A3
  between ECO B's routed database and the fixed one (read from both
  databases). The put-back wires still reach the pins that their nets held
  before the pin swap, which gives the short between the two nets of each
  cell and the opens. The router's check of the saved wires did not report
  them (0 markers on cells after round 3). The pins of the two ``_858_``
  cells were not read, since the query's name pattern missed them; their
  shorts and opens have the same form (pins B and C).
- Parasitics: the 8 open nets have partial parasitics at every corner.
- Slack: setup at SS is -62.6 ps, from ``u_link/g_alu[4].select[0]`` into
  ``u_config/saturation_flags[4]``, with 3 endpoints missing by 111.1 ps in
  all (TT +243.3 ps on the same path). The fix stage had estimated +5.7 ps
  at SS. Whether the partial parasitics of the open nets take part was not
  examined.
- Record: the moved share (0.0056% against 0.0028%) and the setup slack lie
  outside 2% of the revision's row in runs/signoff.csv, which was not
  renewed.

Verdicts and figures
--------------------

Setup and hold are the worst slack at SS/TT/FF; the TT and FF setup figures
are those of the output paths, which are the worst there.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - Base
     - Revision A
     - Revision B (run 026, then run 027)
   * - Verdict, ``--release``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults (lock passes: the run was in the checkout)
     - SIGNOFF PASS, 30 passed; not applicable: lock, antenna, levels, faults
     - SIGNOFF FAIL, 25 passed; failed: routing, lvs, parasitics, slack, record
   * - Setup func
     - +23.1/+226.4/+290.7 ps
     - +23.1/+226.5/+290.7 ps
     - +8.1/+209.7/+274.5 ps, then -62.6/+214.4/+277.6 ps
   * - Setup shift
     - +781.3/+858.6/+900.0 ps
     - +781.3/+858.6/+900.0 ps
     - +781.7/+858.8/+900.1 ps, then +782.0/+859.0/+900.2 ps
   * - Hold func
     - +34.4/+20.2/+8.6 ps
     - +34.4/+20.2/+8.7 ps
     - +34.6/+20.2/+6.5 ps, then +34.3/+20.0/+7.3 ps
   * - Cells synthesized
     - 67,458
     - 67,528
     - 66,693, then 67,013
   * - Cell area
     - 10,264 um2
     - 10,274 um2
     - 10,290 um2, then 10,302 um2
   * - Power, FFT workload
     - 71.13 mW
     - 71.13 mW
     - 71.16 mW, then 71.18 mW

The base's and revision A's figures equal run 026's. Their rebuilt checks
passed with the new shift views, and the rest of their views equal the
committed ones byte for byte.

Views
-----

``make views`` now reads, for each mode, the SDC files that the mode of the
revision's sign-off configuration names (scripts/mode_sdc.py). On the base,
revision A and revision B the written shift SDC gains two lines,
``set_case_analysis 1`` on ``ring_rst_n`` and on ``rst_n``. The functional
SDC, the abstract and the three timing models of the base and revision A are
unchanged. Run 009 had recorded what the old shift set gives an integrator:
setup -4.167 ns from ``ring_rst_n`` and hold -57.5 ps from ``rst_n``.

Own checks
----------

Run by hand in the order of scripts/signoff.sh, since the views and sign-off
runs were started by hand: four-state reset, scan shift, check-layout and
clock reports at SS and FF on each configuration, and the EX5 reserve on the
base. All passed on the base and revision A, and on revision B: its
flags lengthen chain 10 to 651 flops and chain 11 to 649, as in run 026, and
its clk registers arrive at 469.1 ps on average at SS (spread 107.7 ps), the
SRAM clock pins 38.7 ps before them.
