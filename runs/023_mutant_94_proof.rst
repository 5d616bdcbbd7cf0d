Run 023: formal proof of the surviving mutant
=============================================

Mutant 94 of the mutant draw drops ``core_reset`` from the enable of the
control clock gate ``u_control_gate``, leaving ``run || flush``. No bench run
catches it. The gate is closed only while the tile is frozen. The freeze
register clears at the first edge at which the core reset applies, so the
mutant's gate skips that edge and opens at the next one.

Construction
------------

``formal/make_mutant.py`` writes the mutant from rtl/alu_tile.sv at build
time. ``formal/control_miter.sv`` runs alu_tile and the mutant on the same
inputs and keeps every register on ``control_clock`` (sequencer, lane slice)
with the freeze register, the reset synchronizers and the glue of alu_tile.
The slices, link, lane FIFOs, configuration port, program memory and ring node
are stand-ins whose outputs are free and shared by both copies.
``formal/prepare_miter.py`` turns each register behind a kit clock gate into a
register on ``clk`` with the gate's ``ENA | SE`` as enable and shares the
stand-ins' outputs (91 of them). The proof is k-induction in SymbiYosys
(``smtbmc yices``, depth 4).

The assumptions are ``scan_en`` at 0, ``rst_n`` held low for at least
``FORMAL_RESET_CYCLES`` samples of ``clk`` once it falls, and a start from any
one state of both copies with no core reset in the synchronizer. The checks
are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - When
   * - Reset synchronizers, freeze register, lane output table equal
     - Always
   * - ``fetch_enable``, ``fetch_address`` while enabled, ``run``, ``frozen`` equal
     - Always
   * - Registers behind ``control_clock`` equal (lane slot codes and selects
       while the slot's write bit is set, the repeat count while a repeat is active)
     - Equal before the first reset, related after it, except in the cycle after the skipped edge
   * - Domain outputs to the slices, lanes and configuration port equal
       (pushed words with their push)
     - Except in the cycle after the skipped edge
   * - Core reset applied
     - In the cycle after the skipped edge

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Command
     - Result
     - Time
   * - ``make mutant-proof``
     - PASS
     - 29 s to 32 s (basecase and induction)
   * - ``make mutant-proof FORMAL_RESET_CYCLES=2``
     - PASS
     - 25 s
   * - ``make mutant-proof FORMAL_RESET_CYCLES=1``
     - FAIL, counterexample
     - 15 s to 17 s
   * - ``make mutant-proof`` with ``yices-smt2`` off the path
     - FAIL, tool missing
     - 0 s

The one-cycle counterexample fails the last check at step 3: the mutant's gate
was closed at the only reset edge, and the core reset has ended in the next
cycle::

   failed assertion control_miter._witness_.check_2009 at formal/control_miter.sv:209.7-209.48 step 3
   DONE (FAIL, rc=2)

A bounded run of the same miter without that check, kept out of the
repository, shows what follows. The original stops fetching at the reset edge
while the mutant, still fetching, raises ``fetch_enable`` after the reset.

What is not proven
------------------

The proof covers the control domain against free, shared inputs. That the rest
of the tile ignores the control outputs in the one cycle after the skipped edge
rests on reading the RTL: the slices discard on ``core_reset``, the lane FIFOs
clear their counts and pointers with priority (only entries beyond the count
change), the freeze register clears, and the configuration port refuses
requests. A full-tile miter with the SRAM read data and ring requests shared
was tried with ``smtbmc`` and a related-state invariant over every register.
Its basecase passed to depth 3 in 75 s with z3, and its induction step with
yices did not finish within 40 minutes, so no full-tile result is claimed. The
kit clock gate is modeled as a clock enable, and the ring clock domain and scan
shift are outside the proof.
