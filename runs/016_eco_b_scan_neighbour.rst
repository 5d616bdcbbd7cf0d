Run 016: ECO B's scan neighbours, and a partial release check of revision A
===========================================================================

Run 016 used run 011's build folder (base stages from an empty folder by the
flow of commit adf6f33, fixed base and revision A of run 014). It ran two
things beside the closing run 015 of the base, and neither finished as a
build: a trial of flow/eco_b.tcl on revision A, and
``signoff run --release`` on revision A. Both build folders were lost when
the machine was replaced; the closing run was made again as run 017. The
SRAMs have only a typical view, so every timing figure that involves them is
an estimate.

ECO B's scan neighbours
-----------------------

``flow/eco_b.tcl`` puts each of the five saturation flags into the scan chain
of the nearest free-running register of its ALU, before that register. The
search for that neighbour looked at every free-running scan flop, the flags
already placed among them. A first trial on revision A (commit 3076be0)
placed flag 4 right before flag 3, so one chain gained two flops and flag 4
took its scan input from flag 3. The script now marks each placed flag as
taken (commit 412afb5). The trial of the corrected script on the same
revision A printed (8 threads):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Flag
     - Placed before
   * - 0
     - ``g_alu[1].select`` on ``clknet_leaf_0``
   * - 1
     - ``g_alu[2].select[0]`` on ``clknet_leaf_0``
   * - 2
     - ``g_alu[3].select[0]`` on ``clknet_leaf_0``
   * - 3
     - ``g_alu[4].select[3]`` on ``clknet_leaf_89``
   * - 4
     - ``g_alu[4].select[1]`` on ``clknet_leaf_89``

and then::

    150 cells added (118 of the patch, the rest hold buffers), 0 moved of 75,660 placed
    [INFO FLW-0997] all 190 touched nets have a driver and a load
    patch slack: setup 134.2 ps; hold -34.6 ps before repair, +3.6 ps after
    242 nets to route

Each flag now has a neighbour of its own. Whether the five neighbours lie in
five different chains was not read from the trial: ``make check-layout``
prints the chains of a built database, and revision B was not built. The
routing rounds of the trial were not run, so nothing here is a figure of
revision B.

Release check of revision A
---------------------------

``signoff run signoff/alu_tile_eco_a.toml --release -j 5`` ran from revision
A's patched copy of run 014. The lock, rebuilt and antenna checks were not
applicable, and every check from placement through the gate-level bench
passed, among them ir, power and routing. A guard in the script that started
it stopped the run when the closing run's detailed routing began, to leave
that routing the memory it needs, so
drc, mutants, levels, goals, faults and record never ran and the run gave no
verdict. ``--release`` on revision A is still to be made.

What it decided
---------------

ECO B's script change of commit 412afb5 stands, and the revision is still to
be built on the closing base. The release check of a revision needs about
19 GB beside the 32 GB of the base's detailed routing, so it cannot run
beside that routing on this machine.
