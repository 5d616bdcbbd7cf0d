--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -155,7 +155,8 @@
        memory or lane write from them takes place. Ends a freeze. Empties all four
        lane FIFOs and boundary registers, so words inside the tile are discarded.
        ``lane_inN_ready`` and ``lane_outN_valid`` are 0 from the edge at which the
-       reset applies until the first cycle after it ends. Clears every status flag.
+       reset applies until the first cycle after it ends. Clears every sticky
+       flag, the saturation flags included.
        Restarts every address generator (offset 0, stride and length from the
        configuration). Keeps the program memory, data memories, decoder tables,
        address generator configuration, register files, product, accumulator and
@@ -558,6 +559,41 @@
 one whose pack code was not hold). The ``pass`` bit acts in each stage for the
 instruction in that stage.
 
+Saturation flags
+~~~~~~~~~~~~~~~~
+
+Each ALU has a sticky saturation flag, bit k of ``saturations`` for ALU k (see
+`Address map`_). A clamp is a value outside -32768..32767 that ``sat16``
+replaces by a limit. ALU k clamps in two places. A clamp sets flag k at the
+edge that ends its EX5 cycle when a result register loads the clamped value at
+that edge:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 24 76
+
+   * - Clamp of ALU k
+     - Sets flag k when
+   * - N of the narrowing
+     - RES of ALU k loads N (pack codes 1, 2 and 7), or RES of an ALU to the
+       east loads N as its link narrowed value (pack codes 1 and 2, through
+       any ALUs that pass)
+   * - Either lane of a packed add or subtract
+     - RES of ALU k loads the lane sums (pack codes 3 to 6)
+
+The flag belongs to the ALU that clamped, not to the one whose RES loads the
+value: in the FFT butterfly a clamp of re sets the flag of ALU1, although ALU2
+packs t. A result that equals a limit sets no flag. Nor does a clamp that no
+result register loads: N under pack code 0 when no ALU to the east takes it,
+the lane sums under pack codes 1, 2 and 7, and any EX5 of a frozen cycle or of
+an instruction that a stop or a core reset discards. ALU 0 has a zero link
+word, so its lane sums never clamp.
+
+The flags hold until ``clear`` in ``control`` or the core reset clears them. A
+ring reset keeps them. When a clear acts in the EX5 cycle of a load that sets a
+flag, the flag is set at the end of that cycle, so no saturation is lost.
+``status`` bit 7 is set while any saturation flag is set.
+
 Register-file addressing table
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -925,6 +961,9 @@
    * - 0x0403
      - R
      - ``parameters``
+   * - 0x0404
+     - R
+     - ``saturations``
 
 Every other address, and any entry e at or above ``TABLE_DEPTH``, is neither
 readable nor writable.
@@ -973,6 +1012,9 @@
      - 6
      - ``waiting``: a ``WAIT`` holds issue
    * - ``status``
+     - 7
+     - ``saturation``: a bit of ``saturations`` is set
+   * - ``status``
      - 15..8
      - Program counter
    * - ``collisions``
@@ -981,11 +1023,18 @@
    * - ``parameters``
      - 4..0
      - ``TABLE_DEPTH``
+   * - ``saturations``
+     - 4..0
+     - Sticky saturation flag of ALU0..ALU4, see `Saturation flags`_. Bits
+       31..5 read 0
 
 A ``control`` write is performed in the order ``stop``, ``clear``, ``start``,
 so a write that sets ``stop`` and ``start`` restarts a running tile. ``stop``
-and ``clear`` are never refused. A write that sets ``start`` but not ``stop``
-while the tile is running is refused as a whole.
+and ``clear`` act in the cycle in which the core half performs the write:
+``stop`` discards the instructions in every stage of that cycle, and ``clear``
+takes effect at the edge that ends it. ``stop`` and ``clear`` are never
+refused. A write that sets ``start`` but not ``stop`` while the tile is running
+is refused as a whole.
 
 
 Collisions and ordering
@@ -1030,6 +1079,9 @@
      - Refused, no flag.
    * - Table index at or above ``TABLE_DEPTH``
      - No-operation of that table, ``index_error`` set.
+   * - ``clear`` in the EX5 cycle of a load that sets a saturation flag
+     - The flag is set after the cycle. Clamps loaded in earlier cycles are
+       cleared.
    * - Ring ``stop`` during a freeze or a ``WAIT``
      - The pipeline is discarded, the freeze ends and the sequencer stops.
    * - Ring ``stop`` while stopped
--- a/doc/kernels.rst
+++ b/doc/kernels.rst
@@ -255,6 +255,8 @@
    * - Saturations of X or Y
      - eight in the tone block, where the two rounded halves add up to 32768
        or 32769 and the exact value is below 32768.1
+   * - ``saturations`` after the run
+     - 0x18, the flags of ALU3 and ALU4, which form X and Y
 
 Each stage rounds both A / 2 and t / 2, so one butterfly adds at most one LSB
 of error, which the halvings of later stages then reduce.
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -45,7 +45,8 @@
      - 5
      - Operand select with halved lane sums, 16x16 signed multiplier, 40-bit
        adder and accumulator, narrowing with rounding half to even and
-       saturation, packed output stage, link to the next ALU
+       saturation, packed output stage, link to the next ALU, sticky
+       saturation flag read over the ring
    * - Register file
      - 10
      - RFA0..RFA4 feed operand a and RFB0..RFB4 operand b, 4 x 32 bits each
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -47,10 +47,10 @@
 to ``control`` (address 0x0400) with bit 8 (``start``) set starts a run. Every
 start write also sets bit 10 (``clear``), so the sticky flags start clear.
 After a start, poll ``status`` until ``done`` (bit 2) is 1, then read
-``status`` and ``collisions`` and compare them with the run's line in
-``expect.txt``. Only then go on with the next write. Writes to the program,
-tables and address generator configuration are only made while the tile is
-stopped, so none of them is refused.
+``status``, ``collisions`` and ``saturations`` and compare them with the run's
+line in ``expect.txt``. Only then go on with the next write. Writes to the
+program, tables and address generator configuration are only made while the
+tile is stopped, so none of them is refused.
 
 Keys of expect.txt
 ------------------
@@ -75,14 +75,14 @@
      - Number of words in each file
    * - ``runs N``
      - Number of start writes in ``ring_writes.hex``
-   * - ``run R cycles C status SS collisions MMM lane_out0 A lane_out1 B``
+   * - ``run R cycles C status SS collisions MMM saturations FF lane_out0 A lane_out1 B``
      - After run R: ``status`` bits 7..0 in hex (``running`` 0, ``done`` 1
        and the sticky flags; the program counter in bits 15..8 is not
-       compared), ``collisions`` bits 9..0 in hex, and the number of words
-       sent on each output lane since the first run. C is the number of
-       cycles in the model from the first fetch to the cycle in which the
-       ``STOP`` instruction is in WB, without a freeze. It is given for
-       reference and is not compared
+       compared), ``collisions`` bits 9..0 in hex, ``saturations`` bits 4..0
+       in hex, and the number of words sent on each output lane since the
+       first run. C is the number of cycles in the model from the first fetch
+       to the cycle in which the ``STOP`` instruction is in WB, without a
+       freeze. It is given for reference and is not compared
    * - ``figure NAME VALUE``
      - A figure that the testbench measures and prints as
        ``FIGURE NAME VALUE``
@@ -136,6 +136,17 @@
      - Packed add and subtract with saturation, halving of operand a with
        rounding before the link word is added or subtracted, and the link
        word passed through three ALUs
+   * - ``alu_saturation``
+     - Saturation flags, one run each. Every run loads its first
+       ``lane_in0`` word into every RES with the accumulators cleared, then
+       runs one instruction on the second word, broadcast to every register
+       file. Runs 0 to 4 clamp the narrowing of ALU k alone, loaded by its
+       own pack. Runs 5 to 8 clamp a lane sum of ALU1 to ALU4 alone (add,
+       subtract and both halving codes). Runs 9 to 12 clamp the narrowing of
+       ALU0 to ALU3 under pack code 0 and load it in an ALU to the east, once
+       through a passing ALU. Run 13 loads results at the limits, leaves a
+       narrowing clamp unloaded and computes overflowing lane sums under pack
+       code 1, and sets no flag. Run 14 clamps all five ALUs
    * - ``alu_accumulate``
      - 40-bit accumulator wrap after 512 and 1024 additions of 2^30
    * - ``agu_modes``
