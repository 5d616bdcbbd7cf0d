Interface of the ALU tile
=========================

This document specifies what you see at the ports and in the registers of
``alu_tile``, and what every instruction does. It is complete enough to write a
model or a testbench from. Where two requests can meet on one address or
resource, the outcome is given in `Collisions and ordering`_.

Data words are 32 bits wide and hold a complex sample as two signed 16-bit
lanes: the I lane in bits 31..16 and the Q lane in bits 15..0. All arithmetic
is two's complement.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 983.04 MHz in functional mode
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - Ring word from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ``ring_in_data`` holds a word
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - Ring word to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ``ring_out_data`` holds a word
   * - ``lane_in0_data``, ``lane_in1_data``
     - in
     - 32
     - ``clk``
     - Stream input words
   * - ``lane_in0_valid``, ``lane_in1_valid``
     - in
     - 1
     - ``clk``
     - The sender offers a word
   * - ``lane_in0_ready``, ``lane_in1_ready``
     - out
     - 1
     - ``clk``
     - The tile takes the word offered
   * - ``lane_out0_data``, ``lane_out1_data``
     - out
     - 32
     - ``clk``
     - Stream output words
   * - ``lane_out0_valid``, ``lane_out1_valid``
     - out
     - 1
     - ``clk``
     - The tile offers a word
   * - ``lane_out0_ready``, ``lane_out1_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes the word offered
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - Scan chain outputs

Lane ports are on the south edge. Ring, clock, reset and scan ports are on the
north edge. Every lane and ring output is driven by a register, and every lane
and ring input is captured in a register at the boundary, with three exceptions
that valid/ready and the core reset require. ``lane_outN_ready`` drives the
load enable of the output register and the pop of the output FIFO directly.
``lane_inN_ready`` and ``lane_outN_valid`` are their registers ANDed with the
inverted synchronized core reset.

A lane transfer takes place at a rising edge of ``clk`` at which both valid and
ready are 1. The sender of ``lane_inN`` may change ``valid`` and ``data``
freely while ready is 0. The tile never withdraws a word offered on
``lane_outN``: once ``lane_outN_valid`` is 1, valid and data hold until the
word is taken.

The ring has no back pressure. A word moves from ``ring_in`` to ``ring_out`` in
exactly one ``ring_clk`` cycle, see `Configuration ring`_.


Clocks and resets
-----------------

``clk`` runs the sequencer, the decoder tables, the datapath, the lanes and the
core half of the configuration port. ``ring_clk`` runs the ring node. The two
clocks are asynchronous. In scan shift both run at 100 MHz.

Each reset is synchronized to its own clock by a two-stage synchronizer and is
then applied synchronously. The synchronized reset therefore rises at the
second rising edge after its port falls, and registers clear at the edge after
that. It falls at the second rising edge after the port rises. ``rst_n`` must
be held low for at least three ``clk`` cycles and ``ring_rst_n`` for at least
four ``ring_clk`` cycles.

The table below lists what each reset does when it is applied alone, while the
other domain keeps running. State that the table does not name keeps its value.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - Core (``rst_n``)
     - Stops the sequencer, sets the program counter, both loop counters and
       their reload registers to 0 and discards every instruction in the
       pipeline, so no register file, memory or lane write from them takes
       place. Ends a freeze. Empties all four
       lane FIFOs and boundary registers, so words inside the tile are discarded.
       ``lane_inN_ready`` and ``lane_outN_valid`` are 0 from the edge at which the
       reset applies until the first cycle after it ends. Clears every status flag.
       Restarts every address generator (offset 0, stride and length from the
       configuration). Keeps the program memory, data memories, decoder tables,
       address generator configuration, register files, product, accumulator and
       result registers.
   * - Ring (``ring_rst_n``)
     - Clears the ring node's word counter, its pending request and its stored
       answer, and holds ``ring_out_valid`` at 0. Resets the core half of the
       configuration handshake through its own synchronizer into ``clk``. The core
       keeps running. A request that was in progress is not answered. A write that
       the core had already performed stays performed, and one that it had not yet
       performed is not performed.

In the first cycle after a core reset ends, ``lane_inN_ready`` rises (the FIFOs
are empty) and the configuration port serves requests. In the first ring cycle
after a ring reset ends, the node accepts a packet.


Pipeline
--------

The sequencer issues at most one instruction per cycle. Each instruction
passes through the stages below in consecutive cycles. Cycles are counted from
the read cycle R of the instruction.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Work
   * - F
     - R-4
     - The instruction word leaves the program memory. The sequencer decides the
       next program counter.
   * - D1
     - R-3
     - The four table indices are registered in every slice.
   * - D2
     - R-2
     - Each slice looks up its fields of the four tables.
   * - AG
     - R-1
     - Address generators form the read addresses. The memories sample them at
       the edge that ends R-1.
   * - RD
     - R
     - Memory read data, lane input words and ALU results cross the crossbar and
       are written into the register files at the edge that ends R.
   * - EX1
     - R+1
     - Register files are read. The multiplier inputs are selected.
   * - EX2, EX3
     - R+2, R+3
     - Multiply into the product register P.
   * - EX4
     - R+4
     - 40-bit add into the accumulator S.
   * - EX5
     - R+5
     - Narrowing and packing into the result register RES.
   * - WB
     - R+6
     - Results, memory read data and lane input words cross the crossbar to the
       memory write ports and the lane outputs. Write addresses are formed in
       this cycle, and the memories and lane FIFOs take the data at the edge that
       ends R+6.

A word that an instruction reads in RD is written by the same instruction at
the edge that ends R+6, so the read-to-write latency of a single ALU operation
is 7 cycles.

A taken ``LOOP`` or ``JUMP`` costs no cycle. The instruction at the target
issues in the cycle after the branch.


Instruction format
------------------

An instruction is 34 bits. Four 4-bit fields index the decoder tables, and an
18-bit field controls the sequencer.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 3..0
     - ``alu``
     - Entry of the ALU function table
   * - 7..4
     - ``rf``
     - Entry of the register-file addressing table
   * - 11..8
     - ``xbar``
     - Entry of the crossbar routing table
   * - 15..12
     - ``agu``
     - Entry of the address generation table
   * - 23..16
     - ``value``
     - Branch target, loop count, repeat count or wait mask
   * - 28
     - ``step``
     - ``LOOP`` only: step the address generators when the loop ends
   * - 29
     - ``counter``
     - ``LOOP`` and ``SETCNT``: loop counter 0 or 1
   * - 33..30
     - ``op``
     - Sequencer operation

Bits 27..24 are ignored. Each table has ``TABLE_DEPTH`` entries, a top-level
parameter from 4 to 16. An index at or above ``TABLE_DEPTH`` selects the
no-operation of that table and sets the sticky ``index_error`` flag. The flag
is set at the end of every cycle in which such an instruction is in D2, frozen
or not. The other three fields of the instruction act normally.

The no-operation of each table is as follows. ALU: the accumulator and the
result register hold. Register files: an entry of zeros, so the crossbar
writes entry 0 of each register file that it selects and EX1 reads entry 0.
Crossbar: no destination selects a source. Address generation: no
memory access.

Sequencer operations
~~~~~~~~~~~~~~~~~~~~

Every operation issues its own instruction into the pipeline, except a
``WAIT`` whose condition is not met. The sequencer field acts in stage F.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - ``op``
     - Name
     - Action
   * - 0
     - ``NEXT``
     - Continue at PC+1.
   * - 1
     - ``JUMP``
     - Continue at ``value``.
   * - 2
     - ``LOOP``
     - If loop counter ``counter`` is not 0, decrement it and continue at
       ``value``. Otherwise reload the counter from its reload register and
       continue at PC+1. When the loop ends this way and ``step`` is 1, every
       address generator whose configuration asks for it takes its step.
   * - 3
     - ``SETCNT``
     - Load loop counter ``counter`` and its reload register with ``value``.
       Continue at PC+1. A loop whose body ends in ``LOOP`` then runs
       ``value`` + 1 times.
   * - 4
     - ``WAIT``
     - Hold until every condition selected in ``value`` is true and no earlier
       instruction is ahead of its WB stage, issuing a bubble each cycle. Then
       issue this instruction and continue at PC+1.
   * - 5
     - ``REPEAT``
     - Issue this instruction ``value`` + 1 times in consecutive cycles, then
       continue at PC+1.
   * - 6
     - ``RESTART``
     - Restart every address generator before the accesses of this
       instruction, then continue at PC+1.
   * - 7
     - ``STOP``
     - Issue this instruction and stop fetching. The instructions in the
       pipeline complete, and ``done`` is set when the last one has left WB.
   * - 8..15
     - 
     - Reserved. They act as ``NEXT``.

The program counter wraps from 255 to 0. The ``WAIT`` conditions, one bit each
in ``value``, are evaluated in the cycle in which the ``WAIT`` is in F.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Condition
   * - 0
     - ``lane_in0`` FIFO holds a word
   * - 1
     - ``lane_in1`` FIFO holds a word
   * - 2
     - ``lane_out0`` FIFO has room for a word
   * - 3
     - ``lane_out1`` FIFO has room for a word
   * - 4
     - No issued instruction is still ahead of its WB stage. An instruction in
       WB in the same cycle does not count

A ``WAIT`` that selects no condition in bits 4..0 of ``value`` acts as
``NEXT``. Every other ``WAIT`` also waits for condition 4, even when its lane
conditions are already true. Its F stage therefore falls no earlier than the WB
stage of the last earlier instruction, and its reads follow every earlier write.
A lane word or free room that arrives early or late changes only when the
``WAIT`` issues, never what it reads. A ``WAIT`` directly behind another
instruction has its RD 10 cycles after that instruction's RD at the earliest.

Use condition 4 alone before a lane read whose word depends on an earlier lane
write of the same tile, such as a request and its reply or an exchange between
two tiles. Without it the read can freeze the tile with the write still held in
the pipeline, and only a ring ``stop`` recovers it.

The effects of ``LOOP`` steps and ``RESTART`` on the address generators take
place when the instruction reaches AG. A step follows the accesses of the
``LOOP`` instruction itself, and a restart precedes those of the ``RESTART``
instruction. In one cycle a restart acts before every access of that cycle, a
write in WB included, and a step after them. A write access of an earlier
instruction, which is formed later in its WB stage, uses the new values, so let
the pipeline drain first.


Decoder tables
--------------

The tables are written over the ring, one 32-bit word per slice and entry.
Slice k (k = 0 to 4) holds ALU k, register files RFAk and RFBk, memories M(2k)
and M(2k+1) with their address generators, and the crossbar selects of its four
destinations. Slice 5 holds the selects of the two lane outputs. Unused bits
are ignored.

ALU function table
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 2..0
     - ``mul_x``
     - Multiplier input X from operand a, see the operand select codes
   * - 5..3
     - ``mul_y``
     - Multiplier input Y from operand b, same codes
   * - 6
     - ``add_en``
     - 1: EX4 writes the accumulator S. 0: S holds
   * - 7
     - ``p_neg``
     - Negate the product
   * - 8
     - ``p_zero``
     - Use 0 in place of the product
   * - 10..9
     - ``addend``
     - 0: zero, 1: accumulator S, 2: link product, 3: shifted operand lane
   * - 11
     - ``addend_neg``
     - Negate the addend
   * - 12
     - ``lane_q``
     - Shifted operand lane: 0 takes the I lane of operand a, 1 the Q lane
   * - 16..13
     - ``shift``
     - Narrowing shift, 0 to 15
   * - 19..17
     - ``pack``
     - Result packing, see the pack codes
   * - 20
     - ``pass``
     - 1: the link outputs of this ALU carry its link inputs

Operand a is the word read from RFAk in EX1 and operand b the word read from
RFBk. Operand select codes for ``mul_x`` and ``mul_y`` take the I lane ``i``
and the Q lane ``q`` of the operand. A halved sum or difference is formed in 17
bits and shifted right arithmetically by one, so it always fits in 16 bits and
never saturates.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Multiplier input
   * - 0
     - ``i``
   * - 1
     - ``q``
   * - 2
     - ``(i + q) >> 1``
   * - 3
     - ``(i - q) >> 1``
   * - 4
     - ``(q - i) >> 1``
   * - 5..7
     - 0

The product ``P = X * Y`` is a signed 32-bit value. EX4 forms

``S' = (p_zero ? 0 : (p_neg ? -P : P)) + (addend_neg ? -A : A)``

in 40 bits, where A is the selected addend sign-extended to 40 bits: zero, the
accumulator S itself, the link product (P of the west ALU, see below), or the
selected 16-bit lane of operand a shifted left by 15 bits. The sum wraps modulo
2^40 and does not saturate. When ``add_en`` is 1, S takes S'.

EX5 narrows S to the 16-bit value

``N = sat16((S + round) >> shift)``

where ``round`` is 2^(shift-1) for a shift of 1 or more and 0 for a shift of 0,
the addition is exact (41 bits), the shift is arithmetic, and ``sat16`` limits
the result to -32768..32767. This is rounding half up. The pack codes then
write the result register RES. Operand a below is the EX1 operand a of the same
instruction, and link word is the link result word.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Name
     - RES (I lane, Q lane)
   * - 0
     - hold
     - RES keeps its value
   * - 1
     - own, west
     - (N, link N)
   * - 2
     - west, own
     - (link N, N)
   * - 3
     - add
     - (sat16(a.i + w.i), sat16(a.q + w.q)) with w the link word
   * - 4
     - subtract
     - (sat16(a.i - w.i), sat16(a.q - w.q))
   * - 5
     - halve, add
     - (sat16(((a.i + 1) >> 1) + w.i), sat16(((a.q + 1) >> 1) + w.q))
   * - 6
     - halve, subtract
     - (sat16(((a.i + 1) >> 1) - w.i), sat16(((a.q + 1) >> 1) - w.q))
   * - 7
     - own, zero
     - (N, 0)

The halving codes halve operand a alone, rounding half up, and add or
subtract the whole link word. The sum is exact and only the sum is saturated.
A kernel that needs (a + w) / 2 for a w beyond 16 bits therefore sends w / 2
on the link, as the FFT butterfly does with its product t = W B.

Link
~~~~

ALU k receives from ALU k-1 (its west neighbour) three link inputs: the link
product, the link narrowed value and the link word. ALU 0 receives zeros. ALU k
drives three link outputs to ALU k+1. When its ``pass`` bit is 0 these are its
own product register P, its own narrowed value N and its own result register
RES. When ``pass`` is 1 they are its link inputs. All five ALUs work on the same
instruction in each stage, so the link product in EX4 and the link narrowed
value in EX5 belong to the same instruction. The link word is the RES register
of the west ALU, which holds the result of the previous instruction (the last
one whose pack code was not hold). The ``pass`` bit acts in each stage for the
instruction in that stage.

Register-file addressing table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 1..0
     - ``a_write``
     - Entry of RFAk written in RD
   * - 3..2
     - ``b_write``
     - Entry of RFBk written in RD
   * - 5..4
     - ``a_read``
     - Entry of RFAk read in EX1
   * - 7..6
     - ``b_read``
     - Entry of RFBk read in EX1

A register file is written only in RD, and only when its crossbar select names
a source (1 to 17). No later stage writes a register file, so a result reaches
one only through the RD of an instruction whose select names that ALU. A read in
EX1 sees every write made at earlier edges, including the write of the same
instruction in its RD cycle.

Crossbar routing table
~~~~~~~~~~~~~~~~~~~~~~

Each destination has a 5-bit source select. Slices 0 to 4:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Bits
     - Destination
     - Written in
   * - 4..0
     - RFAk
     - RD
   * - 9..5
     - RFBk
     - RD
   * - 14..10
     - write data of M(2k)
     - WB
   * - 19..15
     - write data of M(2k+1)
     - WB

Slice 5 holds the lane outputs: bits 4..0 select the source of ``lane_out0``
and bits 9..5 that of ``lane_out1``, both written in WB. A lane output whose
select is 1 to 17 pushes one word into its FIFO.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Code
     - Source
   * - 0
     - none
   * - 1..10
     - read data of M0..M9 (code 1 + m)
   * - 11..15
     - RES of ALU0..ALU4 (code 11 + k)
   * - 16
     - head word of ``lane_in0``
   * - 17
     - head word of ``lane_in1``
   * - 18..31
     - none, as code 0

A destination takes the value that its source holds in the cycle in which the
destination is written: RD for register files, WB for memory write data and
lane outputs. In RD the RES registers therefore hold results of instructions
issued earlier, and in WB they hold the results of the instruction in WB. A
memory's read data is the word of its most recent read, see `Memories`_. In
WB that is the read of the instruction in RD in the same cycle, if it reads
that memory, or else the last read before it.
A lane input selected by any destination in a cycle is popped once in that
cycle, and every destination that selects it in that cycle receives the same
word.

A memory write whose write-data select is 0 writes the word 0.

Address generation table
~~~~~~~~~~~~~~~~~~~~~~~~

Slice k holds the access of M(2k) in bits 3..0 and of M(2k+1) in bits 7..4.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 1..0
     - ``access``
     - 0: none, 1: read for RD, 2: write in WB, 3: none
   * - 3..2
     - ``mode``
     - 0: linear, 1: modulo, 2: bit-reversed, 3: hold


Address generators
------------------

Each memory M0 to M9 has its own address generator AGU0 to AGU9. It holds a
working offset, stride and length, and two configuration words written over
the ring.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Word
     - Bits
     - Field
   * - 0
     - 7..0
     - ``base``
   * - 0
     - 15..8
     - ``stride``
   * - 0
     - 23..16
     - ``length``, 0 meaning 256
   * - 1
     - 7..0
     - ``step``, added to the working stride at a step
   * - 1
     - 8
     - ``double``: the working length doubles at a step

A restart sets the working offset to 0, the working stride to ``stride`` and
the working length to ``length``. Each access forms an 8-bit address and then
updates the offset. Sums are taken modulo 256 unless stated.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Mode
     - Address
     - Next offset
   * - linear
     - ``base + offset``
     - ``offset + stride``
   * - modulo
     - ``base + offset``
     - ``t = offset + stride`` in 9 bits, then ``t - length`` if t is not below
       the length, else t
   * - bit-reversed
     - ``base + reverse(offset)``
     - as modulo
   * - hold
     - ``base + offset``
     - ``offset``

``reverse`` mirrors the 8 bits of the offset (bit 0 to bit 7). In modulo and
bit-reversed mode the offset is reduced by at most one subtraction of the
length, so keep the stride below the length.

A step adds ``step`` to the working stride. When ``double`` is 1 it also doubles
the working length, and a length above 128 becomes 256. The offset is not
changed. A twiddle table of 128 entries, stored with W^e at address 2e, is read
by stage s of a radix-2 FFT in bit-reversed mode with stride 1 and a length of
2^s, which doubles at the end of every stage.


Memories
--------

M0 to M9 are 256-word by 32-bit single-port SRAMs. P, the program memory, is a
256-word by 34-bit SRAM. A read for RD is performed at the edge that ends R-1
and its word is available in R. A write in WB is performed at the edge that
ends R+6.

A memory's read data on the crossbar is the word of its most recent read. It
keeps that word in cycles with no read, during a freeze and after it, so a word
is never read twice. The word is unknown until the first read after power-up.

A write in cycle c and a read for RD in cycle c+1 meet at the edge that ends c.
This is a collision, see `Collisions and ordering`_.


Lanes and the freeze
--------------------

Each input lane has a boundary register and a FIFO of four words. Each output
lane has a FIFO of four words and the output register that drives
``lane_outN_data`` and ``lane_outN_valid``. An input lane takes a word whenever
it has room for it. Words leave each lane in the order in which they arrived.

An instruction that takes a word from an empty input lane, in RD or in WB, or
pushes a word into a full output lane in WB, freezes the tile. A word moved
straight from a lane input to a memory or a lane output is taken and written in
the same WB cycle, so nothing holds it between stages. A frozen cycle changes
no state of the sequencer, the decoder pipeline, the address generators, the
memories, the register files or the ALUs. The lane FIFOs, the boundary
registers, the configuration port and the ring node keep running, so the word
that ends a freeze can arrive. The freeze is decided one cycle ahead from the FIFO counts,
and it ends in the cycle after the missing word or room is there. Lane timing
therefore never changes results, only when they appear.

A word taken at the port at the edge that ends cycle c is held in the boundary
register and enters the FIFO at the edge that ends c+1 when the FIFO has room.
When a word enters an empty input FIFO at the edge that ends cycle c, an
instruction can take it in RD or WB of cycle c+1, and a ``WAIT`` in F in cycle
c+1 finds condition 0 or 1 met.

A word pushed into an empty output FIFO at the edge that ends WB is offered on
``lane_outN`` from the next cycle, when the output register is empty or is
being emptied in that cycle.


Configuration ring
------------------

The ring carries packets of four 16-bit words in four consecutive valid cycles.
The node counts valid words modulo four to find the header. Every word is
forwarded to ``ring_out`` after one ``ring_clk`` cycle, the header and data
words of a packet that this node answers being changed as it passes. The node
never adds or drops a word, so outside a ring reset ``ring_out_valid`` in each
cycle equals ``ring_in_valid`` of the cycle before. The result that the core returns
through the handshake stays in the node until a POLL packet carries it, and
it needs no slot of its own on the ring.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Field
   * - 0
     - 15..12
     - ``hop``: the packet is for the node that sees it at 0
   * - 0
     - 11
     - ``answered``
   * - 0
     - 10..8
     - ``command``: 0 NOP, 1 WRITE, 2 READ, 3 POLL, 4..7 reserved
   * - 0
     - 7..5
     - ``status``, set by the answering node
   * - 0
     - 4..2
     - forwarded unchanged
   * - 0
     - 1..0
     - ``extension``: bits 33..32 of a program word
   * - 1
     - 15..0
     - ``address``
   * - 2
     - 15..0
     - data bits 31..16
   * - 3
     - 15..0
     - data bits 15..0

A node forwards a packet whose ``answered`` bit is 1 unchanged. It forwards a
packet with ``answered`` 0 and ``hop`` above 0 with ``hop`` decremented. It
answers a packet with ``answered`` 0 and ``hop`` 0: it sets ``answered`` and
``status`` and, for a POLL, the data words.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Status
     - Name
     - Meaning
   * - 1
     - ACCEPTED
     - The node took the WRITE or READ and passes it to the core
   * - 2
     - BUSY
     - The node still holds an earlier request, so this one is not taken
   * - 3
     - DONE
     - POLL: the last request was performed. For a READ the data words hold the
       value read
   * - 4
     - REFUSED
     - POLL: the core refused the last request, which had no effect
   * - 5
     - PENDING
     - POLL: the last request is still in progress
   * - 6
     - IDLE
     - POLL: no request since the ring reset
   * - 7
     - ERROR
     - NOP and reserved commands are answered with ERROR and have no effect.
       A NOP answered this way shows that the node exists

The node holds one request at a time. It passes the request to the core half
of the configuration port through a four-phase handshake, and the core half
answers DONE or REFUSED exactly once. A write is performed at most once, and
only a request answered DONE was performed. The node is free again when the
handshake has returned to idle, and a POLL answers PENDING until then, so after
a DONE or REFUSED answer the next request is accepted. The answer is kept for
POLL until the next request is accepted. The data words of a POLL answer are 0 unless the answer is
DONE to a READ.

The core half refuses every request while the core reset is applied. It
refuses a write to the program memory, a decoder table, an address generator
configuration word, or a ``start`` command while the tile is running, and sets
the sticky ``config_refused`` flag. It refuses a READ of an address that is not
readable and a WRITE of an address that is not writable, without a flag.

The tile is running while the sequencer fetches and until the last issued
instruction has left WB. A program whose last lane writes are held by a freeze
after its ``STOP`` was fetched is therefore still running, and writes are
refused until the held writes are performed or a ring ``stop`` discards them. A
freeze always holds an instruction in the pipeline, so a stopped tile is never
frozen.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Address
     - Access
     - Contents
   * - 0x0000 + i
     - W
     - Program word i (data bits 31..0, ``extension`` bits 33..32)
   * - 0x0100 + 8e + s
     - W
     - ALU function table, entry e, slice s (0 to 4)
   * - 0x0180 + 8e + s
     - W
     - Register-file addressing table, entry e, slice s (0 to 4)
   * - 0x0200 + 8e + s
     - W
     - Crossbar routing table, entry e, slice s (0 to 5)
   * - 0x0280 + 8e + s
     - W
     - Address generation table, entry e, slice s (0 to 4)
   * - 0x0300 + 2a + w
     - W
     - AGU a configuration word w
   * - 0x0400
     - W
     - ``control``
   * - 0x0401
     - R
     - ``status``
   * - 0x0402
     - R
     - ``collisions``
   * - 0x0403
     - R
     - ``parameters``

Every other address, and any entry e at or above ``TABLE_DEPTH``, is neither
readable nor writable.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Meaning
   * - ``control``
     - 7..0
     - Start address
   * - ``control``
     - 8
     - ``start``: restart the address generators, clear both loop counters,
       their reload registers and ``done``, and run from the start address.
       Refused while running
   * - ``control``
     - 9
     - ``stop``: stop the sequencer and discard every instruction in the
       pipeline, which ends a freeze. The lane FIFOs keep their words
   * - ``control``
     - 10
     - ``clear``: clear the sticky flags
   * - ``status``
     - 0
     - ``running``: the sequencer fetches or an instruction is in the
       pipeline, frozen or not
   * - ``status``
     - 1
     - ``frozen``
   * - ``status``
     - 2
     - ``done``: a ``STOP`` operation has completed since the last start.
       Registered: it rises one cycle after ``running`` falls at the end of a
       run, so one read can return ``running`` 0 and ``done`` 0 at the
       ``STOP``'s address, and a host polls ``done``
   * - ``status``
     - 3
     - ``collision``, sticky
   * - ``status``
     - 4
     - ``index_error``, sticky
   * - ``status``
     - 5
     - ``config_refused``, sticky
   * - ``status``
     - 6
     - ``waiting``: registered, a ``WAIT`` held issue in the last cycle that
       advanced
   * - ``status``
     - 15..8
     - Program counter: the address of the instruction in F
   * - ``collisions``
     - 9..0
     - Sticky collision flag of M0..M9
   * - ``parameters``
     - 4..0
     - ``TABLE_DEPTH``

A ``control`` write is performed in the order ``stop``, ``clear``, ``start``,
so a write that sets ``stop`` and ``start`` restarts a running tile. A write
that sets ``start`` but not ``stop`` while the tile is running is refused as a
whole, its clear included. Every other write of ``stop`` or ``clear`` is
performed.


Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Memory write in WB of cycle c and read for RD of cycle c+1 on the same
       memory
     - The write is performed. The read returns the word stored at the write
       address before the write. The address generator advances once, for the
       write. The memory's collision flag and ``collision`` are set. The outcome
       is the same when a freeze falls in cycle c or c+1.
   * - Register file written in RD and read in EX1 in the same cycle (two
       instructions)
     - The read returns the value before the write.
   * - One input lane selected by several destinations in one cycle, in
       RD, in WB or in both
     - One word is popped, and every destination gets it.
   * - One destination written by two instructions in one cycle
     - Cannot occur. Register files are written only in RD, memory write
       data and lane outputs only in WB, and one instruction is in each
       stage.
   * - Input lane empty when taken, or output lane full when pushed
     - The tile freezes until the word or the room is there.
   * - Ring request while the node holds one
     - Answered BUSY, not taken, no flag.
   * - Table, program, AGU configuration write or ``start`` while running
     - Refused, ``config_refused`` set.
   * - The same writes after a ``STOP`` was fetched, with lane writes frozen
       before WB
     - Refused, ``config_refused`` set, because the tile is still running.
   * - Memory write of an earlier instruction and a read by a ``WAIT`` whose
       lane condition is met early or late
     - The read returns the written word without a collision, because the
       ``WAIT`` issues only when no earlier instruction is ahead of WB.
   * - Any request while the core reset is applied
     - Refused, no flag.
   * - Table index at or above ``TABLE_DEPTH``
     - No-operation of that table, ``index_error`` set.
   * - Ring ``stop`` during a freeze or a ``WAIT``
     - The pipeline is discarded, the freeze ends and the sequencer stops.
   * - Ring ``stop`` while stopped
     - No effect.
   * - Ring ``stop`` in the cycle of an RD or WB action
     - The action is discarded with the rest of the pipeline, including its
       register file, memory and lane writes and its lane pops.
   * - Program counter and ``done`` after a stop
     - A ``STOP`` operation leaves the program counter at its own address and
       sets ``done``. A ring stop leaves the program counter at the address of
       the instruction that was in F and does not set ``done``.
   * - ``LOOP`` step or ``RESTART`` while writes are in flight
     - The later write accesses use the new address generator values.
   * - Words on a lane output and a core reset
     - Words in the FIFOs are discarded, and valid falls at the edge at which the
       reset applies.


Scan
----

The tile has full mux-D scan in 16 chains. ``scan_in[j]`` feeds chain j and
``scan_out[j]`` ends it. Chain 15 holds the registers of the ring clock domain.
With ``scan_en`` at 1 every register shifts at the rising edge of its clock,
and every clock gate is enabled. In functional mode ``scan_en`` is 0, and
``scan_out`` is not defined.

The SRAMs are disabled while ``scan_en`` is 1. A shift neither reads nor writes
them, so the data memories and the program keep their contents.
