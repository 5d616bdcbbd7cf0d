Run 020: ECO B routing that converges
=====================================

Revision B's routing did not converge in run 018. The ECO routing session
holds every net that the ECO did not touch as special wiring, against which
the router applies no end-of-line or corner rule. The router's check of the
saved database then found markers against held nets, and each round that
released those nets rerouted them along their whole length, so the next
round's markers lay on other held nets (27, 6, 5, 8 and 8 markers). Run 020
tried three ways out on run 018's patched database of revision B (242
touched nets, 150 cells added, 0 moved). Every attempt ran at 8 threads, as
the ECO stage does.

Every other net ordinary (020a)
-------------------------------

The touched nets lost their wires and were the only nets with guides. Every
other net kept its wire as an ordinary routed net. The router rips up only
nets that have guides, so it must leave those wires alone, and it applies
all its rules against them. Its first pass still visits every worker of the
die, and a worker with ordinary wires costs as much as in the base's own
routing::

    [INFO DRT-0199]   Number of violations = 3022.
    [INFO DRT-0267] cpu time = 08:00:07, elapsed time = 01:05:46, memory = 28315.58 (MB), peak = 29798.01 (MB)

The second pass reached 20% after 14 minutes and was stopped. At that rate
the routing would have taken several hours (the base's own passes 1 to 3
took 2 hours 23 minutes in run 017). The pass counted 563 M1 and 1,012 M2
spacing violations, which the held-wire session of run 018 did not see (468
violations in all after its first pass, none on M1). Which nets they lie
between was not read, because the router writes its report only at the end.
Whether the untouched wires were kept was therefore not read either.

Nets near the touched ones ordinary (020b)
------------------------------------------

The same, but only the 26,303 routed nets whose guides come within 3 um of a
touched net's guides stayed ordinary, and the other 44,910 were held as
special wiring. The first pass took 44 minutes at up to 27.6 GB and ended
with 2,287 violations (282 on M1, 521 spacing markers on M2). It was
stopped in the second pass. The time goes with the number of workers that
hold ordinary wires, and the long ECO nets (23 of them over 50 um, from the
ALUs to the configuration port) spread those over much of the die.

Kept and local nets (020c)
--------------------------

flow/eco_route.tcl keeps the held-wire session of run 018 and changes what
a marker does. A held net named by a marker stays an ordinary routed net
without guides in the next round (kept): the router now applies every rule
against it and cannot move it. A short, or any marker between a touched
net and a kept net, gives the other net its guides back (local): it keeps
its wire, the first pass leaves it alone, and the later passes rip up and
route again only its part inside the window of a marker. Only these nets
are ordinary, so a round costs what a round of run 018 did.

The trial ran from run 018's patched database (copied to a folder of its
own) with the scripts of this commit, by hand in the loop that
``eco_rounds`` in scripts/eco.mk runs. Round 1 routed as run 018's round 1
did, figure for figure in its log (468 violations after the first pass, 9
after the tenth, 23 minutes of routing, 15.3 GB), and left five M2 shorts and
one end-of-line marker against held nets. The script took its final form after round 1, so that
round's lists were written from its log as the final script writes them
(four nets to route locally, one to keep). Rounds 2 and 3 took 15 minutes
each, and rounds 4 to 6 17, 11 and 12 minutes (at most 18.1 GB):

.. list-table:: Rounds of trial 020c
   :header-rows: 1
   :widths: 8 16 16 30 30

   * - Round
     - Kept (local)
     - Router's markers on touched nets
     - Router's check of the saved wires
     - Next
   * - 1
     - 0 (0)
     - 9 (5 shorts)
     - not run
     - 4 local, 1 kept
   * - 2
     - 5 (4)
     - 1 short
     - not run
     - 1 local
   * - 3
     - 6 (5)
     - 0
     - 36 tiles in 679 s: 23 markers on touched and held nets, 13 between
       touched nets only
     - 12 kept
   * - 4
     - 18 (5)
     - 9
     - not run
     - 6 local
   * - 5
     - 18 (11)
     - 0
     - 37 tiles in 610 s: 2 markers on touched and held nets (M2 and M4
       corner spacing), 13 between touched nets only
     - 1 kept, 1 local
   * - 6
     - 19 (12)
     - 0
     - 37 tiles in 688 s: 1 marker on touched and held nets, 13 between
       touched nets only
     - none that the script can add

The router changed as many kept nets as had guides (5 of 18 in round 4, 11
of 18 in round 5, compared by their shapes), but the names were not matched
one by one. A held net cannot change. The kept nets whose wires the router
changed are written into the saved database with the touched ones, and
their count is the figure of untouched nets with a changed wire.

The router's own check of the saved database finds markers that the
routing session did not report, as in run 018, and not only end-of-line and
corner markers: one is an M2 short between the touched net
``g_slice[4].u_slice/u_alu/ex5_pack[1]`` and the held net ``_035_`` of the
same ALU, on a held wire segment that the session had as special wiring.
Why the session missed it was not found.

Round 3's session stopped with a script error after it had written its
wires, because the script's copy was replaced while the session read it
(OpenROAD reads a script as it runs). Its saving step was then run by hand
with the committed flow/fix_save.tcl. Rounds 1 to 3 compared the kept nets'
wires by their encoding, and every kept net came back with another
encoding. From round 4 the script compares them by their shapes.

Where it stands
---------------

Over six rounds the markers on touched nets fell from run 018's 27 to 1 in
the router's check, and in rounds 4 to 6 the router changed no more kept
nets than it was allowed to move (11 of 19 in round 6, with 12 allowed). The
one marker left is an M2 corner spacing of 5 nm by 18 nm between the
touched net ``g_slice[4].u_slice/u_alu/ex5_pack[0]`` and
``g_slice[4].u_slice/u_alu/u_pack/net8347``, with the same box after rounds
3, 5 and 6. The routing session never reported it, even in round 6 when the
other net could be rerouted there, so a seventh round would only repeat the
sixth, and the script stops such a round (FLW-0988). Whether it is one of
the check's worker-edge markers of run 019 was not tested. Revision B is
therefore not built, and its sign-off, own checks and views are not made. The method is in scripts/eco.mk for revision B only. Revision A keeps
the fix stage's rounds, with which it converged in run 018. A change of its
method would rebuild its database and its sign-off, and was not tried.

Two weaknesses stay open. The router's check of the saved wires reports
markers that the routing session did not, among them one M2 short against
a held wire, and its markers between touched nets only (13 in round 5) are
left to the sign-off command's routing check. Run 019 showed that the
check's markers between untouched nets lie at its workers' edges, but that
was not tested for these. The rounds also cost 11 to 23 minutes of routing
and about 11 minutes of checking each.
