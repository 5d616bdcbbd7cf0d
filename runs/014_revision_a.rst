Run 014: Revision A built and signed off, revision B stopped
========================================

Run 014 used run 011's build folder (stages from synthesis to the final
report built from an empty folder by the flow of commit adf6f33). It ran the
fix stage there again with the scripts of commit 7f5e7be, on 12 threads, and
then ECO A on that fixed base (``make eco-a`` on 8 threads) and the sign-off
command on revision A. The SRAMs have only a typical view, so every timing,
power and IR figure that involves them is an estimate.

Fix stage
---------

The fix stage gave the same result as in run 012, figure for figure: 7 slew
buffers on 4 nets and 1 hold buffer, 13 nets; the router's check found the
same five markers on two held nets in round 1 and none in round 2 (281
elsewhere, as before); the final report read +20.3 ps setup and +7.1 ps hold
with the flow's extraction. It took 33 minutes on 12 threads beside the clean
build of run 013.

ECO A
-----

``flow/eco_a.tcl`` on the fixed base (12 minutes)::

    Parent timing
    worst slack max 23.1
    worst slack min 7.1
    [INFO FLW-0984] g_slice\[0\].u_slice/u_alu/u_narrowing: 20 cells, 2 carry-in pins moved
    [INFO FLW-0984] g_slice\[1\].u_slice/u_alu/u_narrowing: 20 cells, 4 carry-in pins moved
    [INFO FLW-0987] Patch slack: setup 107.9 ps, hold 117.3 ps
    ECO A cells added: 100
    ECO A cells removed: 0
    ECO A cells moved: 0 of 75560 placed cells (0.000%)
    [INFO FLW-0988] 200 nets to route again

The parent's +23.1 ps is the base's worst setup path with the EX5 reserve
spent: from the ECO on, the ALU result registers carry the ordinary 30 ps of
setup uncertainty. In ALU 0 placement had put a buffer
(``u_round/place7083``) inside the rounding increment, which drives three of
its four carry-in pins; the script moves the buffer's input and the fourth
pin, so all four carry-in pins of ALU 0 take the new carry-in, as in the
other ALUs. The equivalence check below compares the result with revision
A's RTL.

Routing of the touched nets, in rounds (8 threads, 10 router passes a round,
every other net held):

.. list-table::
   :header-rows: 1
   :widths: 10 14 36 40

   * - Round
     - Nets routed
     - Router's markers after 10 passes
     - Router's check of the saved database (15 tiles of 20 um)
   * - 1
     - 200
     - 268 after the first pass, 11 at the end, on 9 held nets
     - (not reached)
   * - 2
     - 209
     - 0
     - 13 on routed and held nets, 1 between routed nets only
   * - 3
     - 219
     - 0
     - 1 on routed and held nets, 1 between routed nets only
   * - 4
     - 220
     - 0
     - 1 on routed and held nets, 1 between routed nets only
   * - 5
     - 221
     - 0
     - 0 on routed and held nets, 1 between routed nets only

Rounds 1 to 4 gave the same markers as in run 012. Rounds 3 and 4 each found
one corner-spacing marker on M2 between the rerouted net
``g_slice[1]...u_accumulator/net8852`` and a new held neighbour
(``accumulator[7]``, then ``accumulator[28]``); releasing the neighbour moved
the problem one net further. The marker between the patch's own nets in
ALU 3 (``eco_a_round_u_sticky_14`` and ``_16``, an end-of-line keep-out of
zero width on M2 at the pins A2 and B of one OA21x2) is between two nets
that the routing session routed as ordinary nets and reported clean; it is
left to the sign-off command's routing check, which passes (below). The
router's check reports 166 markers in the same tiles between untouched nets,
in every round, as it did around the fix stage's nets.

The stage did not run as one make. ``flow/fix_route.tcl`` was edited in the
working tree while round 3's routing session read it, which stopped the
session after it had written its wires (``invalid command name "}"``); the
edit was taken back at once and is not in main. The remaining commands of the recipe were then
run by hand, as ``make -n eco-a`` lists them, with the committed scripts:
round 3's save, round 4 (stopped once to free memory for the clean build
beside it, then run again on 4 threads, with the same result as on 8), round
5, the final report and GDS of the routed variant, and the fix stage. The
first try of the fix stage lacked the settings that ``flow/fix.mk`` exports
to make, and stopped at once; with them, the fix stage found nothing to
repair::

    Routed timing before the fix
    worst slack max 23.1
    worst slack min 7.1
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0970] 0 cells changed, 0 nets to route again

so revision A's database is the routed variant's. ECO A took 12 minutes for
the script, 49 minutes for the five rounds of routing (8 and 4 threads,
beside the clean build's detailed routing), 13 minutes for the report and
GDS and 4 minutes for the fix stage.

The rounds chase one net's neighbours because the routing session does not
see end-of-line and corner rules against held wires.

Sign-off of revision A
----------------------

``signoff run signoff/alu_tile_eco_a.toml -j 3``, from the patched copy
(``make eco-a-source``), beside the clean build of run 013, took 90 minutes::

    SIGNOFF FAIL alu_tile_eco_a (not signed off): 28 passed; failed: record;
    not applicable: lock, antenna, rebuilt, levels, faults

Every check of the design passed, among them equivalence with revision A's
RTL, the frozen check against the fixed base (placement, pins, outline and
clock tree), the ECO goals (cells added and moved), slack, routing, DRC, IR
and the gate-level bench. The one failure is the record check: runs/signoff.csv
had no row for revision A yet. The lock check is not applicable from the
patched copy, which stands outside the checkout; it compares the same limits
file, unchanged, in the base's runs. This first sign-off run took about 13 GB
of memory beside the clean build's router, which stopped run 013 (runs/013).

The same command with ``--record`` and 10 jobs, beside revision A's views,
took about 28 minutes and wrote revision A's rows of runs/signoff.csv::

    SIGNOFF PASS alu_tile_eco_a: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (run 012)
     - Revision A
   * - Setup at SS, TT, FF, func (ps)
     - +23.1, +226.4, +290.7
     - +23.1, +226.5, +290.7
   * - Setup at SS, shift (ps)
     - +781.3
     - +781.3
   * - Hold at SS, TT, FF, func (ps)
     - +34.4, +20.2, +8.6
     - +34.4, +20.2, +8.7
   * - Hold at SS, TT, FF, shift (ps)
     - +11.9, +12.5, +8.6
     - +12.0, +12.5, +8.7
   * - Cells added, moved
     - 
     - 100, 0
   * - Wire, vias
     - 507 mm, 791,852
     - 508 mm, 793,454
   * - IR drop, worse rail (estimate)
     - 0.71%
     - 0.71%
   * - Power, FFT workload (estimate)
     - 71.1 mW
     - 71.1 mW

The project's own checks on revision A's database all passed: four-state
reset on the patched RTL, ``make check-layout`` (SLVT 0.47%, 16 chains, every
scan flop and synchronizer on its chain), ``make clock-report`` at SS (clk
registers 464.3 ps mean, 418.4 to 530.8; port registers 479.3 ps, spread
30.2 ps; SRAM pins 38.0 ps before the register mean) and at FF (285.3 ps
mean, port registers 297.1 ps), and ``make scan-shift``. The clock figures
equal the base's within 0.1 ps, as the ECO leaves the tree as it is.

``make views VIEWS_REVISION=eco_a`` wrote revision A's nine hand-off files in
578 s; the clock-to-output of ``lane_out0_valid`` at the smallest load is
861 ps (SS), 655 ps (TT) and 536 ps (FF), as in the base.

Revision B
----------

``make eco-b`` (6 threads) ran ``flow/eco_b.tcl`` on revision A's database::

    ECO B cells added: 120
    ECO B cells removed: 0
    ECO B cells moved: 0 of 75660 placed cells (0.000%)
    [INFO FLW-0988] 202 nets to route again
    [INFO FLW-0972] Round 1: 6 markers on routed nets, 6 held nets to route again
    Error: fix_route.tcl, 111 routed net u_config/eco_b_answer_data_old_5 has no wire

That net had one load and no driver. The ECO scripts flatten a patch module
by module, renaming every net that is not a port; a bus port's bit was found
as a port only inside a submodule. ECO A's patch has its bus ports in a
submodule, so revision A connected correctly (the equivalence check above).
ECO B's patch has all its cells at the top, so every bit of its bus ports
(clamp, overflow, code, enable, select, address and the answer words) became
a new net of its own: 79 touched nets had no driver or no load. Commit
3076be0 maps the top module's ports to themselves, bit by bit, and adds
``eco_check_nets``, which stops an ECO on a touched net without a driver or a
load. It failed on this patch (``[ERROR FLW-0996] 79 touched nets without a
driver or a load``) and passed on revision A's 100 patch nets; ECO A's
flattened cell list is the same as before. Revision B was not built again in
this run.

Trial of obstructions over the markers
--------------------------------------

In a folder of its own, ECO A's routing ran again from the same patched
database with a change (branch ``eco-route-keepout``, not in main) that turns
each marker of the router's check into an obstruction for the next round,
grown by 50 nm, where it reaches no cell pin, and releases the held nets
otherwise::

    round 2: 13 markers on routed and held nets; 4 obstructions and 9 held nets released
    round 3: 1 marker; 0 obstructions and 1 held net released
    round 4: 1 marker; 0 obstructions and 1 held net released

It was stopped in round 5. Most markers are corner spacing on M2 at cell
pins, where an obstruction would take the pin's access, so the change saved
no round; it is not merged.
