Run 003: bench and mutants on the RTL
=====================================

``signoff run signoff/alu_tile.toml --only lock,design,bench,mutants`` ran the
twelve bench runs and the mutant draw on the RTL at ``TABLE_DEPTH`` 10.

First draw
----------

All twelve runs passed, with ``FIGURE fft256_cycles 1088`` and ``FIGURE
read_to_write_cycles 7``. The mutant check failed::

   FAIL  mutants      1 of 2 items passed, 468 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The survivors of the draw over all modules were a register-file table bit of
entry 6 in slice 4, bit 6 of AGU1's working stride, the clock of entry 4 of the
register-file table in slice 4, the reset value of the freeze register, and
bit 2 of the entry address on writes to the address generation table of
slice 0. No case used every table entry in every slice, nor a stride of 64 or
more on every address generator.

Fix
---

The model gained two cases, ``table_sweep`` and ``agu_sweep``. They load
every entry of every table in every slice with distinct contents, drive all
ten address generators with strides of 64, 128 and 255 and with high base bits,
and make each of these observable at the lanes. The ``alu`` and ``agu`` runs
replay them. The design was not changed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Draw
     - Before
     - After
   * - All modules
     - 25 of 30
     - 29 of 30
   * - Control logic
     - 17 of 20
     - 18 of 20
   * - RTL simulation time of all runs
     - 16.0 s
     - 20.7 s

Survivors that remain
---------------------

- The freeze register's reset value. The only effect is ``frozen`` read as 1
  for one cycle after a core reset or a ring stop, and a start one cycle late
  when stop and start are written together. The ring's serial replay cannot
  place a status read in exactly that cycle.
- The ``core_reset`` term of the control clock gate's enable. It shows only
  when the tile is frozen at a reset shorter than about two cycles, and the
  interface requires at least three.
- Slice 4's table write decode stuck on survived this draw. The ``ring`` run
  now sends a WRITE and a READ to an ALU table word of slice 4 while a program
  uses that entry, expects both refused, and checks the lane words before and
  after. A second draw (``--only bench,mutants``, default seed) caught it: 29
  of 30 over all modules and 19 of 20 in control logic, with the same bench
  figures and 26.2 s of simulation for all twelve runs. The new check failed
  as it should on a scratch copy that expected the wrong lane, and on a scratch
  copy of the RTL with the mutant put in by hand.

Coverage of all runs, from ``signoff run --only coverage``, is 100% of lines
and 100% of branches.
