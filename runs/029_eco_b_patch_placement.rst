Run 029: Revision B built by the tree, with the patch placed by its nets
=======================================================================

Run 029 changes how ECO B's script places its patch and builds revision B
with ``make eco-b`` for the first time since the fix stage's mend (runs/028).
The routed ECO B meets setup at SS, its fix stages change 6 cells, and
revision B passes every sign-off check. The base and revision A were built
again, byte for byte equal to run 028's.

The SRAMs have only a typical view, so every timing figure that involves
them is an estimate.

Cause of run 028's miss
-----------------------

A probe on run 028's routed ECO B (variant eco_b_routed, 2 threads) read the
worst path into each flag at SS:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Flag
     - Slack (ps)
     - Last stages
   * - 2
     - -267.2
     - ``eco_b_271`` (OAI21x1, 16.0 fF) and ``eco_b_296`` (AOI221x1, 23.3 fF,
       430 ps of slew at the flag's D pin, 64 ps of setup time)
   * - 1
     - -263.4
     - ``eco_b_313`` (AO21x1, 19.1 fF) and ``eco_b_337`` (OAI22x1, 26.8 fF,
       406 ps of slew)
   * - 0
     - -72.1
     -
   * - 4
     - -70.0
     - ``eco_b_419`` (17.2 fF) into ``eco_b_420`` (140 ps)
   * - 3
     - -1.8
     -

The flag registers stand beside their ALUs' pack logic (y 157 to 163 um),
but the patch cells lay between y 90 and 310 um. The script had centred each
cell once on every pin of its nets, so the core reset, the clear and the
address nets, whose pins reach across the tile, pulled the last stages of
the flag logic towards the middle of the tile, 100 um and more from the flag
that they drive.

The mend (commit d7ed41c, flow/eco_b.tcl)
-----------------------------------------

- ``place_patch`` puts each new logic cell at the weighted mean of the other
  pins of its nets, in passes in which the other new cells move too (the
  clique model: each of a net's n other pins pulls with weight 1/n). Nets
  of more than 16 pins pull only a cell that has no other net; no cell of
  this patch is such a cell. The places settle in 16 passes.
- ``patch_wire_loads`` gives each net that the patch creates the
  capacitance of its pins' half perimeter at the platform's signal wire
  capacitance, so that the script's slack report counts wire. It has no
  wire resistance and no wire from a parent's net to its new pin.

ECO A's script, which still uses ``eco_place_centroid``, and the fix stage
are unchanged.

Trial before the build (029a): the ECO script alone on a copy of revision
A's database (2 threads, outside make) reported patch slack +60.5 ps setup
and -15.6 ps hold with those loads; the longest new net is 135 um
(``u_config/eco_b_047``, the read path, which has a full cycle).

Build
-----

``build/`` was the folder of run 028, with every stage kept.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Step
     - End (UTC)
     - Wall time
   * - ``make fix FLOW_THREADS=12`` (commit 6ef4fcd; a comment of
       flow/fix.tcl changed)
     - 07:33
     - 16 min
   * - ``make eco-b FLOW_THREADS=8`` (commit d7ed41c): ECO A
     - 08:19
     - 45 min
   * - the same make: ECO B and its routing rounds (variant eco_b_routed)
     - 09:41
     - 1 h 22 min
   * - the same make: revision B's three fix stages (variant eco_b)
     - 09:55
     - 14 min
   * - ``make views VIEWS_REVISION=eco_b FLOW_THREADS=5``
     - 10:22
     - 5 min
   * - ``signoff run signoff/alu_tile_eco_b.toml -j 12 --record`` from the
       patched copy of commit 22a8823
     - 10:49
     - 15 min

SHA-256 of the databases:

- fixed base: ae1c660f81947c5a..., equal to run 028's;
- revision A: 7bc21a887f6bd0c3..., equal to run 028's;
- ECO B routed (eco_b_routed): 1c547433b96cfc35...;
- revision B (eco_b): 0a26c132f906e438....

ECO B
-----

ECO B added its 226 patch cells and moved none of 75,660 placed cells; 458
nets were routed again. The rounds:

- round 1: an M2 short between ``accumulator[28]`` and ``accumulator[29]``
  of ALU 3, both routed from guides, so both routed in round 2 from widened
  guides; 7 nets to route locally;
- round 2: 1 net to route locally;
- rounds 3 and 4: no marker in the routing session; the router's check of
  the saved wires found 19 and then 1 marker on routed and held nets;
- round 5: none in either, and the rounds ended.

The flow's report of the routed ECO B: setup +5.8 ps, hold -5.2 ps, no TNS.
One net had a slew violation.

Fix stages
----------

- First (every move but pin swaps): 3 buffers on the one slew net; no setup
  violation; 2 hold endpoints at -5.2 ps into flag 3, mended by 3 hold
  buffers (+4.1 ps estimated). 6 cells changed and 10 nets routed again, in
  one round, with no marker in the routing session or the check of the
  saved wires.
- Second and third (sizing and Vt swaps only): nothing to repair; each took
  the files of the stage before.

The flow's final report of revision B: setup +5.7 ps, hold +4.8 ps. A probe
of the final database (2 threads) read the paths into the flags at SS at
+40.8 (flag 0), +86.9 (1), +67.0 (2), +96.8 (3) and +48.7 ps (4).

Revision B's sign-off (029d)
----------------------------

``signoff run signoff/alu_tile_eco_b.toml -j 12 --record`` from the patched
copy: every check passed. It ended SIGNOFF FAIL only on its five rows in
signoff/pending (routing, lvs, parasitics, slack, record: "nothing fails
under the pending row"), which were then removed; the record check wrote
the 18 figures to runs/signoff.csv.

- Setup func +5.7 ps at SS (``u_core_reset/u_sync/data_out`` to
  ``u_lane_input_0/entries[89]``), +264.9 at TT, +332.5 at FF; shift
  +781.9, +858.9, +900.2 ps.
- Hold func +33.2, +19.9 and +6.3 ps at SS, TT and FF (FF: ALU 3's
  ``ex5_shift[3]`` into flag 3); shift +12.2, +13.3, +6.3 ps.
- Routing: 0 opens of 71,541 signal nets, 0 shorts, 0 violations. LVS: 0
  shorts, 0 opens of 71,543 nets. Parasitics: 0 of 71,537 loaded nets
  without or with partial parasitics at each corner.
- 232 cells added (at most 400), 0% moved; frozen check passes with the
  five flags as the only clock-tree changes.
- IR drop 0.71% on VSS (5 mV) and 0.57% on VDD (4 mV), estimates; power
  71.2 mW, estimate; port skew 38.7 ps at SS.
- Equivalence with revision B's RTL, the bench (16 items) and the
  gate-level bench (24 items) pass.

Revision B's worst setup path is not in the patch: it runs from the core
reset's synchronizer, whose net the patch taps, into lane input 0. Whether
the patch's new loads on that net slow this path was not examined.

Open after this record
----------------------

- The release run, ``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=12
  ECO_THREADS=8 THREADS=5`` at commit f569cc7 on this run's build folder,
  was cut off with the machine, with all three sign-off runs still going and
  no verdict written. Run 030 runs it again from an empty build folder.
- The save's check's markers at its workers' edges (FLW-0989) were left to
  sign-off: end-of-line keep-outs and
  spacings on M2, M4 and M5 around ``accumulator[26]`` of ALUs 0 and 1,
  ``ex5_pack`` of ALUs 3 and 4 and ``u_config/_003_`` (run 030, which
  routed the same database, counts them). The sign-off routing
  check and LVS found no short or open, and the DRC check passed (029d).
