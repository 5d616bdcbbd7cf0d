Run 018: Release attempt, both revisions built on the closing base
==================================================================

Run 018 was to be release 1.0: the base, revision A and revision B built by
one ``make signoff``, each signed off with ``--release``. A fresh clone of
commit bd9e11b had ``build/`` linked to a copy of run 017's build folder, so
that the base's stages, whose inputs are unchanged since run 017, were kept
by their content hashes (every stage hash from synthesis to the fix stage
was compared before the run and was equal) and only the revisions were
built. The base was last built from an empty folder in run 017; one make of
all three from an empty folder needs more than a working session here (about
8.5 hours by runs 017 and 018). The command was::

    make signoff FLOW_THREADS=8 ECO_THREADS=8 THREADS=7 SIGNOFF_ARGS="--release --record"

The SRAMs have only a typical view, so every timing, power and IR figure that
involves them is an estimate.

Release and record in one run
-----------------------------

The sign-off command takes ``--release`` and ``--record`` only in runs of
their own, and each of the make's sign-off runs stopped at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The make went on building the revisions, and the sign-off runs were started
by hand beside it, each from the folder where the make starts it and with an
``--out`` of its own. scripts/signoff.sh now says in its comment that a
revision signed off for the first time needs a ``--record`` run, its rows
committed, before its ``--release`` run.

Base
----

``signoff run signoff/alu_tile.toml --release -j 7`` on the fixed database,
39 minutes::

    PASS  macros       11 of 11 items passed, 1392 s
    PASS  ir           2 of 2 items passed, 1437 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS alu_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures are run 017's, figure for figure (runs/017). The lock check is
not applicable in a clone outside the project's checkout.

Revision A
----------

``make eco-a`` ran ECO A on the fixed base with the scripts of this commit
(the ECO library of commit 3076be0, which run 014 did not have), in 93
minutes on 8 threads beside the base's sign-off run::

    [INFO FLW-0984] g_slice\[0\].u_slice/u_alu/u_narrowing: 20 cells, 2 carry-in pins moved
    [INFO FLW-0997] All 200 touched nets have a driver and a load
    [INFO FLW-0987] Patch slack: setup 107.9 ps, hold 117.3 ps
    ECO A cells added: 100
    ECO A cells moved: 0 of 75560 placed cells (0.000%)
    [INFO FLW-0979] Router's check of 12 tiles of 20 um in 210 s: 13 markers on routed and held nets, 1 between routed nets only, 131 elsewhere
    [INFO FLW-0979] Router's check of 15 tiles of 20 um in 246 s: 1 markers on routed and held nets, 1 between routed nets only, 166 elsewhere
    [INFO FLW-0979] Router's check of 15 tiles of 20 um in 279 s: 1 markers on routed and held nets, 1 between routed nets only, 166 elsewhere
    [INFO FLW-0979] Router's check of 15 tiles of 20 um in 293 s: 0 markers on routed and held nets, 1 between routed nets only, 166 elsewhere
    [INFO FLW-0970] 0 cells changed, 0 nets to route again

The routing converged in round 5 of 5, as in run 014 (11 markers in the
routing session of round 1, then 13, 1, 1 and 0 in the router's check of the
saved database), and the fix stage after it changed nothing. The one marker
between two patch nets (an end-of-line keep-out of zero width on M2 between
``eco_a_round_u_sticky_14`` and ``eco_a_round_u_sticky_16`` of ALU 3) is
left to sign-off, as in run 014.

``signoff run signoff/alu_tile_eco_a.toml --release -j 7`` from the patched
copy, 42 minutes::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS alu_tile_eco_a: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures of revision A in run 018 (estimates where they involve the SRAMs)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 014
     - Run 018
   * - Cells added, moved
     - 100, 0
     - 100, 0 of 71,584 placed
   * - Setup at SS, TT, FF, func (ps)
     - +23.1, +226.5, +290.7
     - +23.1, +226.5, +290.7
   * - Setup at SS, shift (ps)
     - +781.3
     - +781.3
   * - Hold at SS, TT, FF, func (ps)
     - +34.4, +20.2, +8.7
     - +34.4, +20.2, +8.7
   * - Hold at SS, TT, FF, shift (ps)
     - +12.0, +12.5, +8.7
     - +12.0, +12.5, +8.7
   * - Static IR drop, worse rail
     - 0.71% (5.0 mV)
     - 0.71% (5.0 mV)
   * - Power, FFT workload
     - 71.1 mW
     - 71.1 mW
   * - Wire, vias
     - 508 mm, 793,454
     - 508 mm, 793,454
   * - Synthesized cells of revision A's RTL
     - 67,528
     - 67,528

``make views VIEWS_REVISION=eco_a`` wrote revision A's nine hand-off views in
658 s.

Revision B
----------

``make eco-b`` ran ECO B on revision A. The ECO script put each flag before a
different free-running flop, as in the trial of runs/016::

    [INFO FLW-0965] u_config/saturation_flags\[0\]$_SDFF_PP0_ on clknet_leaf_0_clk_regs, before u_link/g_alu\[1\].select$_DFFE_PP_ in its chain
    [INFO FLW-0965] u_config/saturation_flags\[1\]$_SDFF_PP0_ on clknet_leaf_0_clk_regs, before u_link/g_alu\[2\].select\[0\]$_DFFE_PP_ in its chain
    [INFO FLW-0965] u_config/saturation_flags\[2\]$_SDFF_PP0_ on clknet_leaf_0_clk_regs, before u_link/g_alu\[3\].select\[0\]$_DFFE_PP_ in its chain
    [INFO FLW-0965] u_config/saturation_flags\[3\]$_SDFF_PP0_ on clknet_leaf_89_clk_regs, before u_link/g_alu\[4\].select\[3\]$_DFFE_PP_ in its chain
    [INFO FLW-0965] u_config/saturation_flags\[4\]$_SDFF_PP0_ on clknet_leaf_89_clk_regs, before u_link/g_alu\[4\].select\[1\]$_DFFE_PP_ in its chain
    [INFO FLW-0997] All 190 touched nets have a driver and a load
    [INFO FLW-0987] Patch slack: setup 134.2 ps, hold 3.6 ps
    ECO B cells added: 150
    ECO B cells moved: 0 of 75660 placed cells (0.000%)
    [INFO FLW-0971] 242 nets to route, 71213 nets held

and routed the 242 touched nets in five rounds, which did not converge::

    [INFO FLW-0972] Round 1: 9 markers on routed nets, 5 held nets to route again
    [INFO FLW-0979] Router's check of 36 tiles of 20 um in 612 s: 27 markers on routed and held nets, 3 between routed nets only, 410 elsewhere
    [INFO FLW-0979] Router's check of 38 tiles of 20 um in 637 s: 6 markers on routed and held nets, 3 between routed nets only, 453 elsewhere
    [INFO FLW-0979] Router's check of 40 tiles of 20 um in 690 s: 5 markers on routed and held nets, 3 between routed nets only, 525 elsewhere
    [INFO FLW-0979] Router's check of 40 tiles of 20 um in 687 s: 8 markers on routed and held nets, 3 between routed nets only, 525 elsewhere
    route_rounds: markers remain after 5 rounds

Each round took about 26 minutes: 15 for the routing session and 11 for the
router's check of the saved database on 36 to 40 tiles (ECO A's check covers
12 to 15). Revision B was therefore not built, and it has no sign-off run,
no own checks and no views.

The markers of each round lie on the nets that the round before released,
not on the patch's own nets. In round 4, ``net8648`` was released for a
marker against ``net8099`` at y = 129.9 um on M2; routed again from its
guides, it met two other held nets far from there in round 5, ``net8460`` at
y = 105.5 um and ``net8079`` at y = 88.1 um, both on M4. The routing session
holds every net it does not route as special wiring, and the router does not
apply end-of-line and corner rules against special wiring, so a released net
that is routed again anew along its whole length can meet a new held
neighbour anywhere along it. ECO A's 200 nets lie in 12 to 15 tiles and
their released neighbours are short; ECO B's patch reaches from the five
ALUs to the configuration port and the tile's status read, so its nets and
their neighbours are longer, and the rounds move the markers instead of
removing them.

To see whether the ripple dies out, rounds 6 and on were run by hand with
the committed scripts (the loop of flow/fix.mk's ``route_rounds`` with its
exported settings, on the same results folder), beside the make's own
checks::

    [INFO FLW-0971] 268 nets to route, 71187 nets held
    [INFO FLW-0972] Round 6: 0 markers on routed nets, 0 held nets to route again
    [INFO FLW-0979] Router's check of 43 tiles of 20 um in 680 s: 8 markers on routed and held nets, 3 between routed nets only, 561 elsewhere

Round 6's eight markers lie on ``net8079`` and ``net8460``, the two nets that
round 5 released, against five other held nets (``u_select_b/_100_`` of
slices 0 and 1 and ``net8079`` near y = 88 um on M2, ``net7891`` and
``net7907`` near y = 105 to 108 um on M4). The markers had moved again rather
than gone, so round 7 was stopped in its routing session, and the
tiles checked grew from 36 to 43.

Own checks
----------

After the revisions, the make ran the project's own checks, in 4 hours 6
minutes for the whole make::

    signoff.sh: own checks passed: base:fourstate base:scan-shift base:check-layout base:clock-report-slow base:clock-report-fast base:ex5-reserve eco_a:fourstate eco_a:scan-shift eco_a:check-layout eco_a:clock-report-slow eco_a:clock-report-fast
    signoff.sh: own checks open in signoff/pending: none
    signoff.sh: own checks failed: eco_b:build
    signoff.sh: base: signoff verdict PASS
    signoff.sh: eco_a: signoff verdict MISSING
    signoff.sh: eco_b: signoff verdict MISSING

On revision A, ``make check-layout`` found the base's 16 chains (117 to 648
flops, every one of the 9,829 scan flops on a chain), the scan shift passed
on all 16 chains with every SRAM held, and ``make clock-report`` read the clk
registers at 464.3 ps mean with 112.4 ps spread at SS. ``make ex5-reserve``
read +124.4 ps on the base.

The base's verdict PASS in these lines was not this run's: its sign-off run
had stopped with the error above before it emptied its folder, and the
script read the report that run 017 had left there. scripts/signoff.sh now
removes a revision's report before it starts the run. Run again on the same
build folder with ``REVISIONS= SIGNOFF_ARGS="--release --record"``, the
corrected script read the base's verdict as MISSING and exited 1, where
the script of commit bd9e11b had read PASS.

A probe of another way (not a build): the same patched database of revision
B, with the 242 touched nets unrouted and every other net left as an
ordinary routed net instead of held special wiring, then ``detailed_route``
with three passes on 8 threads. The router ran track assignment over the
whole tile (359,508 vertical and 258,828 horizontal wires) and a first pass
over every tile, as in a full route: 10% of the pass after 3 minutes 51
seconds with no violation, 30% after about 20 minutes with 1,028, at 12 GB.
The probe was stopped before the pass ended, so whether the router keeps the
untouched nets' wires, and how many of those violations lie between
untouched nets (the router's check of the revisions already finds 131 to
561 such markers in the ECO tiles that sign-off does not report), was not
read. A full pass at that speed takes about an hour, against 26 minutes for
each round of the present method.

What it decided
---------------

Release 1.0 is not made. The base and revision A pass the release bars
(SIGNOFF PASS with ``--release``), revision A now with the scripts of
commit bd9e11b. Revision B's routing rounds do not converge, and the release waits on
an ECO routing method that does not move a released net's whole route: for
example, routing a released net again only inside the tiles of its marker
with the rest of its wire held, or letting the router see the held wires as
ordinary nets with their own rules.
