Run 031: Port bench of the ECO B patch block
============================================

A one-line fault in the ECO B patch block passed every CI step. On line 112
of eco/eco_b/saturation_flags.sv the fault reads ``answer_data_old[4:1]``
instead of ``answer_data_old[4:0]``, which shifts every answer that
revision A gives in bits 4..0 of the configuration port's read data. No CI
step simulates the block. The ECO B script copies its synthesized cells into
revision A's routed database, so only revision B's sign-off run (equivalence
and the gate-level bench on its final netlist) reaches them, and that run
lies hours into ``make signoff``. The fault can be seen at the block's ports
in any cycle in which ``answer_data_old`` is not zero.

Fix
---

The integration note now gives the block's ports, flag rule and answer rule
in a table of their own (Integration, Revision B patch block). From that
section and the interface's saturation flags, a generator
(model/saturation_flags_ports.py, seed 404) writes 2,000 cycles of port
vectors with their expected answers into tests/cases/saturation_flags, and
tb/saturation_flags_tb.sv checks the block against them in Icarus. The
generator builds each ALU's inputs from an exact accumulator, shift and
half-to-even carry, and stops when any of its coverage counts is below its
minimum. ``make saturation-flags``, a new CI step and one of revision B's
own checks in ``make signoff``, regenerates the vectors, holds them to the
committed copy, runs the bench on the block, runs it on each of the 23
one-line faults in tests/cases/saturation_flags/faults.txt, and runs the
sweep below. The block and the RTL did not change.

The first vectors left two listed faults undetected: ``alu_shift >= 4'(j)``
on line 64 and ``high[j]`` taken as 1 on line 66. Both change which upper
accumulator bits the block requires to be set before it takes a truncated
quotient of -32769 as rounded into range. The vectors had no quotient whose
low 16 bits are 0x7fff with one cleared bit above bit 15, which is a clamp
when the carry is 1. The generator now draws such quotients at every bit up
to the quotient's sign bit and every shift (34 counted cases, 6 at
quotient bit 16 and 14 at accumulator bit 31 or above), and both faults are detected.

Results
-------

Run on 2026-12-29 in the checkout. The final vectors are those of commit
188495c, which adds the bench, and the first vectors are the generator's output before
the cleared-bit quotients were added.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - First vectors
     - Final vectors
   * - Bench on the block
     - pass, 716 reads
     - pass, 702 reads
   * - Bench on the line 112 fault
     - fail, 1,872 of 2,000 cycles
     - fail, 1,835 of 2,000 cycles
   * - Listed faults detected
     - 21 of 23
     - 23 of 23
   * - Sweep, one-token faults not detected and not proved equivalent
     - 2 of 186
     - 0 of 186

The sweep (scripts/saturation_flags_sweep.py) changes one operator or number
at a time on every logic line of the block: 186 faults. With the final
vectors the bench detects 103, 38 do not compile, and the other 45 are
changes of width alone (a wider or narrower constant, slice or replication)
that Yosys proves equivalent to the block, matching only the ports and the
flag registers. The sweep fails on a fault that is neither detected nor
proved equivalent, and on a bench that does not pass on the block. Both were
seen: with the first vectors it failed on the two line 64 faults, and with
an empty vector file it failed before the first fault.

::

   saturation-flags-sweep: 186 faults, 103 detected, 38 compile errors, 45 proved equivalent, 0 not detected
   saturation-flags-sweep: PASS

``make saturation-flags`` takes 31 s. It was also seen to fail on a
listed fault that the bench did not detect (the two above). ``.ci/run`` on a
fresh clone of commit 188495c, with an empty build folder and an empty HOME,
passed all 10 steps in 9 minutes 42 seconds, 39 s of them in the new step.

What was not run
----------------

The bench runs on the block's RTL, not on the synthesized patch netlist that
the ECO copies. The flow, the sign-off runs and the own checks of ``make
signoff`` were not run in this session, and no database changed. ECO A's
patch blocks (eco/eco_a/round_carry.sv and round_sticky.sv) have no port
bench yet, so a fault in them still passes CI and is seen only by revision
A's sign-off run.
