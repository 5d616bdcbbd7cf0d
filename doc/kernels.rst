Kernels of the reference model
==============================

The reference model in ``model/`` executes the tile's instruction stream
cycle by cycle, with every pipeline stage in the cycle that the interface
specification gives it. It is bit-exact and counts cycles without a freeze.
Each kernel below is a Python function that assembles its program and tables,
produces the ring writes that load them, and runs them on the model. The
generated test cases in ``tests/cases/`` come from the same functions.

You run the model's self-test with ``python3 -m model.check`` and regenerate
the test cases with ``python3 model/generate_cases.py``, both from the
repository root. The self-test compares every kernel with a separate numpy
reference of the same arithmetic, bit for bit, and with floating point.

Table use
---------

The tile must be built with a ``TABLE_DEPTH`` of at least the largest number
of entries that one loaded configuration uses in any table. Each kernel is a
load run followed by a compute run, and the tables are rewritten between them.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - Kernel (run)
     - ALU
     - RF
     - Crossbar
     - AGU
     - Cycles
   * - FFT-256, twiddle load
     - 1
     - 1
     - 2
     - 2
     - 139 once
   * - FFT-256, sustained
     - 1
     - 1
     - 9
     - 10
     - 1,088 per block
   * - FIR 20 taps, coefficient load
     - 1
     - 1
     - 6
     - 7
     - 155 once
   * - FIR 20 taps
     - 4
     - 1
     - 8
     - 3
     - 36 per 5 outputs
   * - Correlation 32, sequence load
     - 1
     - 1
     - 3
     - 3
     - 77 once
   * - Correlation 32
     - 5
     - 1
     - 5
     - 3
     - 75 per 2 outputs

The FFT sets the floor of ``TABLE_DEPTH`` at 10. The targeted test cases use
at most 10 entries per table. The ``crossbar`` case reaches 10 in the
crossbar table. The ``table_sweep`` case fills the register-file, ALU and
crossbar tables to 10 entries with distinct words in every slice, and the
``agu_sweep`` case does the same for the address generation table.

In each sweep, every table word is replaced in turn by the word of each entry
whose index differs from its own in one bit, by the word of entry 9 and by
the word that it held before, and the run is repeated. ``python3 -m
model.check`` requires that each replacement changes a lane word, the status
or a memory word that the case sends out, so that an entry that is written to
the wrong place, or not written, is seen.

FFT-256
-------

Arithmetic
~~~~~~~~~~

One instruction issues one radix-2 butterfly. ALU0 to ALU2 form t / 2 = W B / 2
in the three-multiply form with halved pre-adder sums:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - ALU
     - Product (X from B in RFA, Y from W in RFB)
     - EX4 and EX5
   * - 0
     - k2 = Bq ((Wr + Wi) >> 1)
     - S = k2
   * - 1
     - k1 = ((Br + Bq) >> 1) Wr
     - S = k1 - k2 (link product), shift 15
   * - 2
     - k3 = Br ((Wq - Wr) >> 1)
     - S = k3 + k1 (link product), shift 15, RES = (N1, N2) = t / 2
   * - 3
     - none
     - RES = sat16(((A + 1) >> 1) + t / 2) per lane, link passed east
   * - 4
     - none
     - RES = sat16(((A + 1) >> 1) - t / 2) per lane

ALU3 and ALU4 work one instruction later than ALU0 to ALU2. Their link word is
the RES register of ALU2, which holds t / 2 of the previous instruction, so
the instruction that reads B_n and W_n also reads A_(n-1) and writes X_(n-1)
and Y_(n-1). Every stage halves, so the output is FFT/256. Twiddles are W^e =
(round(32768 cos(2 pi e / 256)), round(-32768 sin(2 pi e / 256))), limited to
32767, so W^32 = (23170, -23170).

The halved pre-adder sums already halve each product, so the plain Q15 shift
of 15 gives t / 2. A lane of t can reach 46,341 for 16-bit data (W^32 times
(30000, 30000) gives (42426, 0)), while t / 2 always fits. The butterfly result
is therefore saturated only where X or Y itself does not fit in 16 bits.

Schedule
~~~~~~~~

The FFT uses the constant-geometry form. Stage s reads x[n] as A and x[n+128]
as B, and writes X to y[2n] and Y to y[2n+1], with twiddle exponent
e = bitrev7(n mod 2^s). The input is in natural order, and the output is in
bit-reversed order, so ``lane_out0`` word n of a block is bin bitrev7(n) and
``lane_out1`` word n is bin 128 + bitrev7(n).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Memory
     - Contents
   * - M0, M1, M2, M3
     - Set S0: positions p below 128 with p even (M0) and odd (M1), and p from
       128 with p even (M2) and odd (M3), at address (p mod 128) >> 1
   * - M4, M5, M6, M7
     - Set S1, the same layout
   * - M8
     - Twiddle W^e at address 2e
   * - M9
     - Not used

Stage 0 reads ``lane_in0`` (x[0..127]) and ``lane_in1`` (x[128..255]) and
writes S0. Stages 1 to 6 read one set and write the other. Stage 7 reads S0 and
writes X to ``lane_out0`` and Y to ``lane_out1``. Each stage is 129
instructions:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Instruction n
     - Reads
     - Writes
   * - 0 (prologue)
     - B_0 from He
     - none
   * - 1 to 63 odd, 65 to 127 odd
     - A_(n-1) from Le, B_n from Ho, W_n
     - X_(n-1), Y_(n-1) to the even and odd memory of the low half (n up to
       64) or the high half (n from 65)
   * - 2 to 64 even, 66 to 126 even
     - A_(n-1) from Lo, B_n from He, W_n
     - as above
   * - 128 (epilogue)
     - A_127 from Lo, twiddle memory, and He (its word is not used)
     - X_127, Y_127 to the high half

The data address generators run in modulo mode with length 64 and stride 1.
Every memory then sees exactly 64 writes in a writing stage and 64 reads in a
reading stage, in address order, so no address generator needs a restart
between stages. The epilogue's extra read of He comes after the last real read
and only shifts where the next write batch starts, which the reads of the
following stage follow. A write batch and the read batch after it therefore
always agree.

The twiddle generator runs in bit-reversed mode with stride 1, a configured
length of 1 and ``double`` set. The prologue does not read it. Instructions 1
to 127 read W_n, and the loop that ends at instruction 127 has ``step`` set,
so the length doubles after the last real twiddle read. The epilogue then reads
offset 0, which is W^0, and leaves the offset at 1. The next stage's
instruction 1 finds offset 1, and its prologue finds W^0 on the twiddle
memory's read data, which the crossbar writes into RFB0 to RFB2 again.
``RESTART`` on the prologue of stage 0 resets the length to 1 for every block.
Before the first block, one instruction reads W^0 so that the first prologue
finds it.

Between stages a drain of 7 instructions, which read only the memory He of
the set just read, keeps the next stage's first reads from meeting the last
writes (a write in WB of cycle c and a read for RD of cycle c+1). The sustained
program therefore takes 8 x (129 + 7) = 1,088 cycles per block, which includes
a drain after stage 7. That drain is needed because stage 0 and stage 7 use
the address-generation entries of the other stages, so stage 7 also writes set
S1 and stage 0 also reads it, and their words are not used.

Tables
~~~~~~

One ALU entry and one register-file entry serve every instruction. The
crossbar needs 9 entries: odd and even reads from each set, odd and even
reads of stage 7 with the lane outputs, and the stage 0 prologue, body and
epilogue, which take words from one or both input lanes. Every crossbar entry
routes RES3 to the write data of the four even memories and RES4 to the four
odd ones, so the address-generation entry alone decides where results go. The
address-generation table needs 10 entries: prologue, odd and even reads with
writes to the low or high half, for each direction between the sets. The
prologue entry also serves the drains. Two loop counters are used: counter 0
for the two butterfly loops of every stage (31 iterations each) and counter 1
for the number of blocks.

Twiddle load
~~~~~~~~~~~~

The data memories have no ring access, so a first run writes the 128 twiddles
from ``lane_in0`` into M8 through the crossbar, with M8 in linear mode and a
stride of 2. The compute run then reconfigures M8 for bit-reversed reads.

Results
~~~~~~~

The figures below come from ``python3 -m model.check``, which runs nine
blocks: a full-scale DC block (every word (32767, 0)), a full-scale tone of
amplitude 32767 at bin 5, a corner block, and six random blocks with complex
magnitudes up to 32767. The corner block holds (30000, 30000) j^m at
x[32 + 64m] for m = 0 to 3 and 0 elsewhere. In stage 2 it meets W^32 with
B = (30000, 29999), where t leaves 16 bits although X and Y fit.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Cycles per block (``fft256_cycles``)
     - 1,088
   * - Largest error against numpy FFT/256, DC block
     - 2.00 LSB
   * - Largest error, corner block
     - 1.00 LSB
   * - Largest error, tone and random blocks
     - 2.78 LSB
   * - Memory collisions
     - none
   * - Saturations of t / 2
     - none
   * - Saturations of X or Y
     - six in the tone block, each a sum of two halves rounded up to 32768
       where the exact value is at most 32767

Each stage rounds both A / 2 and t / 2, so one butterfly adds at most one LSB
of error, which the halvings of later stages then reduce.

FIR filter
----------

The FIR has 20 real Q15 taps (a Hamming-windowed low-pass with a gain of 0.9)
and filters real samples taken from the I lane of ``lane_in0``. Output n is
sat16((sum h[t] x[n-t] + 2^14) >> 15), sent as (y, 0) on ``lane_out0``.

Each ALU computes one output of a block of five, so the five ALUs work on
outputs 5m to 5m+4 at once. The delay line is M0, read as a circular buffer of
24 words in modulo mode, and each tap instruction broadcasts one sample to
RFA0 to RFA4. ALU k takes its coefficient from its own memory (M1, M3, M5, M7,
M9), which holds the 24 weights of that ALU in read order, zero where the tap
is outside the filter. A block of 36 cycles is: five writes of new samples
from ``lane_in0`` into M0, five instructions that send the previous block's
outputs, two idle instructions, and 24 tap instructions. The idle instructions
keep the first tap read after the last sample write, so no collision occurs.
Each memory then sees 24 reads and 5 writes per block, and with a modulo
length of 24 the next block's reads start five samples later. The first tap
clears the accumulator, and the last one narrows with a shift of 15.

The 60 outputs of the test are bit-exact to the numpy reference and within
0.49 LSB of a floating-point FIR with the same quantized coefficients. The
input includes a run at 32767 and random samples up to 24000.

Complex correlation
-------------------

The correlation computes r[n] = sum conj(c[k]) x[n+k] over a stored complex
sequence c of 32 QPSK words of amplitude 512, narrowed with a shift of 15 and
sent on ``lane_out0``. Each output takes four real products per tap, so ALU0
and ALU1 form the real and imaginary parts of r[2m], and ALU2 and ALU3 those of
r[2m+1]. Each tap takes two instructions: the first reads the sample and the
two sequence words into the register files, the second multiplies the other
lanes of the same words. ALU1 and ALU3 pack (re, im) with the west ALU's
narrowed value.

The delay line is M0, a circular buffer of 33 words (the window of two
outputs). M1 and M3 hold the sequence in the read order of the two outputs.
A block of 75 cycles is two sample writes, two output instructions, five idle
instructions and 66 tap instructions. The 40 outputs of the test are
bit-exact to the numpy reference and within 0.49 LSB of floating point. The
test input is noise of standard deviation 4000 with 32 times the sequence added
at sample 13, where the correlation peaks at 16004.

Model conventions
-----------------

The model marks every unknown value (a register, memory word or table entry
never written) and fails when an unknown word reaches an output lane, so no
test depends on state after power-up. Where the interface specification leaves
a detail open, the model takes the reading below.

* ``WAIT`` conditions 0 to 3 see the model's lanes, whose inputs hold every
  word of a case from the start of the run, apart from looped-back words, and
  whose outputs always have room.
