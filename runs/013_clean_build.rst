Run 013: The base from an empty build folder, stopped in detailed routing
=========================================================================

Run 013 was to be the closing run of the base. A fresh clone of commit 8db4a11, with
``build/`` linked to an empty folder, ran one command::

    make signoff FLOW_THREADS=12 THREADS=5 REVISIONS=

which builds every stage from synthesis to the final report, runs the fix
stage, then ``signoff run signoff/alu_tile.toml`` and the project's own
checks. ``REVISIONS=`` leaves the two ECO revisions out of this run; revision
A was built beside it on run 011's base (runs/014).

The run did not finish. After 2 hours 38 minutes of detailed routing, in its
fourth pass, the kernel's out-of-memory killer stopped the router::

    [INFO DRT-0195] Start 3rd optimization iteration.
        Completing 30% with 2059 violations.
        elapsed time = 00:07:15, memory = 27309.92 (MB).
    Command terminated by signal 9
    Elapsed time: 2:37:41[h:]min:sec. ... Peak memory: 32137888KB.
    make exit 2 after 12483 s

    Out of memory: Killed process 17362 (openroad.bin) total-vm:31735024kB, anon-rss:31100884kB

The router needs 32 GB of the machine's 48 GB on 12 threads. Revision A's
sign-off run (three jobs: a timing session of 8 GB, the command itself with
4 GB and smaller ones) had been started beside it in run 014; together they
took the rest. The cause is the scheduling of the
runs, not the design or the flow: nothing may run beside the base's detailed
routing that needs more than about 12 GB. No sign-off run and no own check of
this run exist.

Stages
------

Elapsed seconds of each stage and the first 20 digits of the SHA-1 of its
database, as the flow's log table prints them, against run 011 (the same
flow, 12 threads, from an empty folder). Run 013's placement and tree ran
slower because other runs shared the machine:

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 12 20

   * - Stage
     - Run 011 (s)
     - Run 011 database
     - Run 013 (s)
     - Run 013 database
   * - 1_synth
     - 25
     - ``7c2f65c6d1275dc178df``
     - 26
     - ``7c2f65c6d1275dc178df``
   * - 2_1_floorplan
     - 32
     - ``255782485666f1ec0ef8``
     - 35
     - ``255782485666f1ec0ef8``
   * - 2_2_floorplan_macro
     - 22
     - ``bf7292204c606e356584``
     - 26
     - ``bf7292204c606e356584``
   * - 2_3_floorplan_tapcell
     - 22
     - ``319d314a4418bcf3f80d``
     - 22
     - ``319d314a4418bcf3f80d``
   * - 2_4_floorplan_pdn
     - 33
     - ``b523c557eeb503fd6594``
     - 30
     - ``b523c557eeb503fd6594``
   * - 3_3_place_gp
     - 399
     - ``77388cf98979e52cfe9f``
     - 537
     - ``77388cf98979e52cfe9f``
   * - 3_4_place_resized
     - 64
     - ``22200c8e368e166d551a``
     - 93
     - ``22200c8e368e166d551a``
   * - 3_5_place_dp
     - 78
     - ``81e3568c28617d3e6ba5``
     - 84
     - ``81e3568c28617d3e6ba5``
   * - 3_6_place_repair_timing
     - 103
     - ``41fa94c508fee6056da1``
     - 114
     - ``41fa94c508fee6056da1``
   * - 4_1_cts
     - 434
     - ``63d48a80b419f9f1c85b``
     - 562
     - ``63d48a80b419f9f1c85b``
   * - 5_1_grt
     - 882
     - ``6a9fecf4763216cb1a58``
     - 825
     - ``952700bd7ef6d30fd6fb``
   * - 5_2_route
     - 9589
     - ``454d0f6da29e07463059``
     - 9461
     - (stopped)

Every database up to the clock tree is identical, byte for byte, to run 011's.
The global route database differs in 24 bytes of 86 MB while its log reports
the same figures (640,454 um of wire, 133 setup endpoints repaired with 19
buffers, 94 cells resized, 159 hold buffers, +9.1 ps setup and +15.0 ps hold
after the repair); the cause was not examined.

Up to the router's kill the routing followed run 011's: 22,233 violations
after the first pass, 3,529 after the second and 2,685 after the third, the
same counts at the same passes.

What it decided
---------------

The base's closing run from an empty build folder is still to be made. The
flow of commit 8db4a11 reproduces run 011's databases exactly up to the clock
tree, and its global route with the same figures. The one ``make signoff``
from an empty folder needs the machine to itself for its detailed routing: at
least 32 GB for about 2 hours 40 minutes on 12 threads. Revision A's
sign-off and ECO routing now wait for the base's routing to end.
