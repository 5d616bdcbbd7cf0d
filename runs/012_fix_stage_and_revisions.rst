Run 012: The fix stage in the routed database, and revisions A and B
====================================================================

Run 012 took run 011's build folder, whose stages from synthesis to the final
report were built from an empty folder by the flow of commit adf6f33 and are
unchanged since, and ran the stages after it again with the scripts of this
run: the fix stage on the routed base, ECO A on the fixed base, ECO B on
revision A, each ECO followed by the fix stage, and the sign-off command on
each. The SRAMs have only a typical view, so every timing, power and IR figure
that involves them is an estimate.

Fix stage
---------

Run 011's fix stage read its result back from a DEF in which its routing
session had spliced the rerouted nets. The DEF lost the module hierarchy, so
``make check-layout`` found no synchronizer in the fixed database, and it
renamed nets against the flow's SPEF. The routing session still reads a DEF,
in which every net but the changed ones is held as special wiring, but it now
writes the routed wires as text: the decoded opcodes with layers, vias and
terminals by name, and the raw encoding. ``flow/fix_save.tcl`` encodes them
again in the patched database that ``flow/fix.tcl`` wrote, which keeps the
hierarchy and the names, and compares each new encoding with the routed one
entry by entry. Two first tries failed and are not in the flow: a second
database in the same session, and freeing the decoder by hand, both corrupted
the heap (``malloc_consolidate(): unaligned fastbin chunk``); the Tcl objects
are now left to Tcl.

The stage also repairs slew and capacitance now (``repair_design`` with a
10 ps slew margin), which run 011's sign-off missed at one scan input pin
(0.3253 ns against 0.32 ns). On run 011's routed database the stage read
+19.3 ps setup and -2.9 ps hold with the flow's extraction, inserted 7
buffers on 4 nets for slew and 1 hold buffer, and changed 8 cells and 13
nets. The routing session left no marker on them.

The first sign-off run of this fixed database then failed the routing check
with four markers that the routing session had not reported::

    rules/Corner_Spacing/M4: clknet_0_g_slice[3].u_slice/u_register_a/g_entry[0].entry_clock and net12264
    rules/Lef58EolKeepOut/M3: 3 between g_slice[1].u_slice/u_alu/u_pack/_0626_ and net12268
    rules/Lef58SpacingEndOfLine/M3: 1 between the same nets

Each lies between a rerouted net and a held one. The router checks the held
nets' special wires as obstructions, and does not apply end-of-line and
corner rules to their ends. Its own checker (``drt::check_drc``), run on the
saved database where every net is an ordinary one, reports all four, in
about 15 s for a tile of 20 um. ``flow/fix_save.tcl`` now runs that check on
every tile that a rerouted net reaches. A marker on a rerouted net puts the
other nets of the marker on a release list and asks for another round, in
which a fresh routing session routes them with the changed nets. The make
recipe runs three rounds at most and stops the stage if markers remain.

On run 011's routed base the stage then ran as follows (8 threads)::

    Routed timing before the fix: worst slack max 19.3, min -2.9 (ps, flow's extraction)
    [INFO RSZ-0038] Inserted 7 buffers in 4 nets.        (slew)
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0970] 8 cells changed, 13 nets to route again
    [INFO FLW-0972] Round 1: 0 markers on routed nets, 0 held nets to route again
    [INFO FLW-0979] Router's check of 18 tiles of 20 um in 283 s: 5 markers on routed nets, 281 elsewhere
    [INFO FLW-0971] 15 nets to route, 71190 nets held
    [INFO FLW-0972] Round 2: 0 markers on routed nets, 0 held nets to route again
    [INFO FLW-0979] Router's check of 18 tiles of 20 um in 266 s: 0 markers on routed nets, 281 elsewhere
    final report of the fixed variant: worst slack max 20.3, min 7.1

Round 1 found the same five markers as the sign-off run had (the end-of-line
rules count one marker twice there), on two held nets, one of them a clock
net of the register files; round 2 routed both again with the changed nets.
The 281 markers elsewhere lie between nets that the stage did not touch, in
the same tiles, and are the same in both rounds: the router's checker reports
end-of-line, corner and spacing markers in the routing of run 011 that the
sign-off command's routing and DRC checks do not. They were not examined
further here.

The first attempt of this stage (without the check) had been signed off
once; the whole fix stage then ran again from the routed base with the check
and its rounds, and took 36 minutes.

Sign-off of the base
--------------------

``signoff run signoff/alu_tile.toml -j 5`` on the fixed database ended::

    SIGNOFF PASS alu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 011
     - Run 012, first fix
     - Run 012
   * - Verdict
     - FAIL (electrical, stale rows)
     - FAIL (routing; stale row)
     - PASS
   * - Setup at SS, func (ps)
     - +23.1
     - +23.1
     - +23.1
   * - Hold at FF, func and shift (ps)
     - +8.6, +8.6
     - +8.6, +8.6
     - +8.6, +8.6
   * - Slew (electrical)
     - one pin at 0.3253 ns
     - pass
     - pass
   * - Routing check
     - pass
     - 4 markers
     - pass
   * - IR drop VSS, VDD
     - 0.71%, 0.57%
     - 0.71%, 0.57%
     - 0.71%, 0.57%
   * - DRC markers judged
     - 0
     - 0
     - 0

The worst setup and hold paths do not pass through the fix stage's cells, so
slack is unchanged. The project's own checks on the fixed database all
passed: four-state reset, ``make check-layout`` (which finds all 5
synchronizers again and every scan flop on its chain), ``make ex5-reserve``
(+124.4 ps against 100 ps, now on the fixed database with its own
extraction), ``make clock-report`` at SS and FF (clk registers at 464.2 ps
mean, 113.0 ps spread at SS; port registers at 479.3 ps) and
``make scan-shift``.

``signoff run signoff/alu_tile.toml --release -j 8`` on the same database
then gave the same verdict, SIGNOFF PASS with 29 checks passed, in 34
minutes; its DRC deck also ran on 65 of the 324 windows.

Revision A
----------

``flow/eco_a.tcl`` ran on the fixed base with the ECO's own timing: from the
ECO on, the ALU result registers lose the 100 ps of extra setup uncertainty
that the flow held there for this change (10 threads)::

    [INFO FLW-0981] 20 patch cells for each ALU from .../eco_a_patch/1_2_yosys.v
    [INFO FLW-0984] g_slice\[1\].u_slice/u_alu/u_narrowing: 20 cells, 4 carry-in pins moved
    [INFO FLW-0987] Patch slack: setup 107.9 ps, hold 117.3 ps
    ECO A cells added: 100
    ECO A cells removed: 0
    ECO A cells moved: 0 of 75560 placed cells (0.000%)
    [INFO FLW-0988] 200 nets to route again

In ALU 0 the script moved 2 carry-in pins where the other ALUs have 4; this
was not examined. The patch slack is timed on the parent's extraction, with
the new nets unextracted. The routing did not converge:

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - Round
     - Nets routed
     - Router's markers after 10 passes
     - Router's check of the saved database
   * - 1
     - 200
     - 268 after the first pass, 11 at the end, on 9 held nets
     - (not reached)
   * - 2
     - 209
     - 0
     - 12 tiles, 14 markers on routed nets
   * - 3
     - 219
     - 0
     - 15 tiles, 2 markers on routed nets
   * - 4 (by hand, after make stopped)
     - 220
     - 0
     - 15 tiles, 2 markers on routed nets

make allows three rounds, so ``make eco-a`` stopped after round 3. A fifth
round was started by hand and stopped before it ended, to free the cores for
the release check of the base. Round 4
ran by hand with the same scripts and left two markers again: one against a
held net of ALU 1's accumulator, as in round 3, and one between two of the
patch's own nets in ALU 3
(``eco_a_round_u_sticky_14`` and ``eco_a_round_u_sticky_16``), which the
routing session reported clean: there both are ordinary nets, so the marker
depends on the held special wires around them, and releasing other nets does
not clear it. The rounds cure markers against held nets one ring at a time,
which costs about 15 minutes a round for an ECO of this size. The next
attempt should route the ECO's nets with every net in the patch's tiles
released from the start, or run the router on the whole database (its pin
access alone took 8 minutes on 8 threads in a trial, and its first pass had
covered a tenth of the die after 3 minutes).

Revision B
----------

Revision B is built on revision A and did not run. ``flow/eco_b.tcl`` ran
once, as a trial on run 011's routed base (not the fixed one)::

    [INFO FLW-0963] 118 patch cells, 5 flops, from .../eco_b_patch/1_2_yosys.v
    [INFO FLW-0965] u_config/saturation_flags\[0\]$_SDFF_PP0_ on clknet_leaf_0_clk_regs, before u_link/g_alu\[1\].select$_DFFE_PP_ in its chain
    [INFO FLW-0987] Patch slack: setup 427.1 ps, hold 10.9 ps   (after 3 hold buffers)
    ECO B cells added: 121
    ECO B cells moved: 0 of 75552 placed cells (0.000%)
    [INFO FLW-0988] 204 nets to route again

Each flag register took the clock leaf, the scan enable and the chain place
of the nearest free-running scan flop to its ALU's result clock gate, which
for all five was a link select register. The flag of ALU 4 went in before
the flag of ALU 3, which had become the nearest free scan flop itself. The
trial's routing was stopped and is not a result.
