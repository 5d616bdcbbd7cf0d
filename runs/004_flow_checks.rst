Run 004: the flow's own checks on bad inputs
============================================

The checks that the project writes were each run once on a bad input, to see
them fail. The placed database and settings of run 002b served as the good
inputs, and copies were changed for the bad ones. Nothing changed here was
committed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Bad input
     - Result
   * - scripts/check_floorplan.py
     - Database copy with ``lane_in0_data[0]`` moved to the east edge
     - three misses, exit 1
   * - scripts/check_floorplan.py
     - Settings copy with ``MAX_ROUTING_LAYER = M8``
     - one miss, exit 1
   * - Supply check (flow_checks.tcl)
     - Placement before ``global_connect``
     - 26,392 unconnected supply pins found, stop
   * - Constraint check (``check_setup``)
     - Resets without an input delay
     - unconstrained endpoints found, stop
   * - SDC check (check_sdc.tcl)
     - An added ``get_ports lane_in2_valid``
     - FLW-0951, stop
   * - Macro check (flow_checks.tcl)
     - P moved off its place
     - FLW-0931, stop

The supply check was the only one that caught a real fault: the cells that
placement adds were not yet on the supply nets when it ran, and the flow now
runs ``global_connect`` before it. The grid itself is traced with
``-floorplanning``, which skips standard cells, and the cells' supply pins are
checked by count, because a full trace takes about 50 s a net.

In CI on a fresh clone (8 threads for the flow, the bench with coverage and
mutants beside it on 6), the flow from RTL to the checked placement took
1,387 s, and the whole of ``make ci`` about 26 minutes. Timing-driven global
placement is most of it (427 to 524 s on 4 threads). Without timing-driven
placement the worst slack before repair was -229 ps, and with one timing pass
-38 ps, so the stock setting stays and CI runs past the 20-minute aim. The
eight CI steps ended with ``8 passed, 0 failed``.
