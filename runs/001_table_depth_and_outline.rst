Run 001: table depth and outline
================================

The tile was synthesized at full size twice with the flow's synthesis settings
(``make synth``, ORFS with ``CORNER = WC``, LVT, RVT and SLVT libraries, an
empty adder map). The first run used the planned ``TABLE_DEPTH`` of 8, the
second the chosen depth of 10.

Cause and decision
------------------

The first synthesis counted 64,744 standard cells (12,419 um2 with the
macros). The tables hold about 1,350 cells a slice at depth 8, so every depth
from 4 to 16 lies above 50,000 cells, and the depth nearest 50,000 is the
smallest one allowed. The reference model's FFT-256 program uses 10 entries of
the address generation table (doc/kernels.rst), which sets that floor.
``TABLE_DEPTH`` is therefore 10.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18

   * - Figure
     - Depth 8
     - Depth 10
   * - Standard cells
     - 64,744
     - 67,799
   * - Flip-flops (DFFHQNx1)
     - 9,124
     - 9,886
   * - Clock gates (ICGx2)
     - 255
     - 297
   * - Cell area with macros (um2, synthesis report)
     - 12,419
     - 12,916
   * - SLVT share of cells
     - 43.8%
     - 43.8%

Outline
-------

flow/floorplan_size.tcl sizes the outline from the second netlist. Each flop
is counted at the area of its scan twin, because the floorplan swaps them to
SDFH cells. These lines are from its log (2_1_floorplan.log)::

   standard cells with scan flops (um2)   9831.4
   of which scan growth (um2)             720.7
   flops to be scan-replaced              9886
   macros (um2)                           3886.3
   target utilization                     0.46
   core (um)                              85.320 x 349.380
   die (um)                               88.020 x 352.080
   starting utilization                   0.4602

The core area is (9,831.4 + 3,886.3) / 0.46 = 29,821 um2. With a 1.35 um core
margin and a die four times as tall as wide, that gives a die of 88.02 x
352.08 um on the 0.27 um grid, and a starting utilization of 46.02%.

Later synthesis without SLVT
----------------------------

The SLVT share above is 43.8%, over the 28% that the specification allows,
because synthesis picks SLVT cells freely. Synthesis now leaves SLVT out (run
002). The netlist at depth 10 then counts 67,814 cells (54.1% LVT, 45.9% RVT)
and 12,914 um2 with the macros, and the floorplan script gives the same
outline::

   standard cells with scan flops (um2)   9828.9
   core (um)                              85.320 x 349.380
   die (um)                               88.020 x 352.080
   starting utilization                   0.4601

The cell count is 36% above the planned 50,000, which the specification calls
an estimate.
