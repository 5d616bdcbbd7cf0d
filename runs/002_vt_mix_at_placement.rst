Run 002: Vt mix at placement
============================

The first full placement (``make place``) started from a netlist that
synthesis had mapped to LVT, RVT and SLVT cells alike. Timing repair after
detailed placement closed setup, but the placed design was over a third SLVT.
The placement report (place_report.tcl) read::

   LVT   18429 cells (27.5%)
   RVT   23661 cells (35.3%)
   SLVT  24986 cells (37.3%)

Cause and fix
-------------

ABC maps each gate to the fastest cell that it finds, and with all three
libraries loaded that is often an SLVT cell, whether the path needs it or not.
The specification allows at most 28% SLVT. Synthesis now runs with the SLVT
cells in its don't-use list (flow/flow.mk, ``FLOW_SYNTH_DONT_USE``), while the
later stages keep all three libraries, so that timing repair can swap SLVT in
on a path that needs it.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure at placement
     - SLVT in synthesis
     - SLVT left out
   * - Standard cells
     - 67,076
     - 67,306
   * - SLVT share
     - 37.3%
     - 0.0%
   * - Worst setup slack, SS (ps)
     - 0 after repair
     - +25.7
   * - Worst hold slack (ps)
     - 
     - +6.3
   * - Cell area (um2)
     - 
     - 9,657

Both are at placement with ideal clocks, scan flip-flops, clock gates, 5%
derates and the 30 ps setup uncertainty, timed with the flow's SDC mode, in
which ``scan_en`` is left free. The worst paths after the change run from the
core reset synchronizer to the lane input FIFO (+25.7 ps) and, for hold, from
the configuration data register into the program memory (+6.3 ps). Repair did
not need SLVT at placement. The clock tree, routing and extraction are not run
yet, so these figures say nothing about sign-off slack. The SRAM timing rests
on its typical-only view and is an estimate.
