# Complex correlation kernel

import numpy as np

from model.case import Case
from model.isa import AluSlice, Program, agu_entry, alu_entry, rf_entry, xbar_entry
from model.tile import join, sat16, split

LENGTH = 32
OUTPUTS_PER_BLOCK = 2
WINDOW = LENGTH + OUTPUTS_PER_BLOCK - 1
SHIFT = 15
DELAY = 0
SEQUENCE_A = 1
SEQUENCE_B = 3

HOLD = alu_entry({})
RF_PLAIN = rf_entry()
NO_ROUTE = xbar_entry({})
NO_ACCESS = agu_entry({})


def sequence(seed=32):
    """Stored QPSK sequence c[0..31], 512 * (+-1 +-j)."""
    rng = np.random.default_rng(seed)
    signs = rng.integers(0, 2, size=(LENGTH, 2)) * 2 - 1
    return [join(512 * int(i), 512 * int(q)) for i, q in signs]


def sequence_memories(stored):
    """Read order of both pairs of ALUs: entry r weights sample 2m + r."""
    first = [stored[r] if r < LENGTH else 0 for r in range(WINDOW)]
    second = [stored[r - 1] if r >= 1 else 0 for r in range(WINDOW)]
    return first, second


def load_program():
    program = Program()
    for memory in (SEQUENCE_A, SEQUENCE_B):
        program.emit(HOLD, RF_PLAIN, xbar_entry({"W%d" % memory: "IN0"}), agu_entry({memory: ("write", "linear")}), op="REPEAT", value=WINDOW - 1)
    program.emit(HOLD, RF_PLAIN, NO_ROUTE, NO_ACCESS, op="STOP")
    return program


def correlation_program(blocks):
    """Two outputs per block; ALU0/1 form re/im of r[2m], ALU2/3 those of r[2m+1]."""
    # Form conj(c) * x as re = cr*xr + ci*xq, im = cr*xq - ci*xr over two instructions
    part1 = {0: dict(mul_x="i", mul_y="i"), 1: dict(mul_x="q", mul_y="i"), 2: dict(mul_x="i", mul_y="i"), 3: dict(mul_x="q", mul_y="i")}
    part2 = {0: dict(mul_x="q", mul_y="q"), 1: dict(mul_x="i", mul_y="q", p_neg=1), 2: dict(mul_x="q", mul_y="q"), 3: dict(mul_x="i", mul_y="q", p_neg=1)}
    clear = alu_entry({k: AluSlice(add_en=1, **fields) for k, fields in part1.items()})
    first = alu_entry({k: AluSlice(add_en=1, addend="acc", **fields) for k, fields in part1.items()})
    second = alu_entry({k: AluSlice(add_en=1, addend="acc", **fields) for k, fields in part2.items()})
    last = alu_entry({
        k: AluSlice(add_en=1, addend="acc", shift=SHIFT, pack="west_own" if k % 2 else "hold", **fields)
        for k, fields in part2.items()
    })
    routes = {"RFA%d" % k: "M%d" % DELAY for k in range(4)}
    routes.update({"RFB0": "M%d" % SEQUENCE_A, "RFB1": "M%d" % SEQUENCE_A, "RFB2": "M%d" % SEQUENCE_B, "RFB3": "M%d" % SEQUENCE_B})
    read = (xbar_entry(routes), agu_entry({m: ("read", "modulo") for m in (DELAY, SEQUENCE_A, SEQUENCE_B)}))
    keep = (NO_ROUTE, NO_ACCESS)
    write = (HOLD, RF_PLAIN, xbar_entry({"W%d" % DELAY: "IN0"}), agu_entry({DELAY: ("write", "modulo")}))
    idle = (HOLD, RF_PLAIN, NO_ROUTE, NO_ACCESS)
    outputs = [(HOLD, RF_PLAIN, xbar_entry({"OUT0": "ALU%d" % k}), NO_ACCESS) for k in (1, 3)]

    def taps(program, end_op=None):
        program.emit(clear, RF_PLAIN, *read)
        program.emit(second, RF_PLAIN, *keep)
        program.emit(first, RF_PLAIN, *read, op="SETCNT", value=WINDOW - 3, counter=1)
        label = "tap%d" % program.here()
        program.label(label)
        program.emit(second, RF_PLAIN, *keep)
        program.emit(first, RF_PLAIN, *read, op="LOOP", value=label, counter=1)
        if end_op:
            program.emit(last, RF_PLAIN, *keep, **end_op)
        else:
            program.emit(last, RF_PLAIN, *keep)

    program = Program()

    # Preload the first 31 samples of the window
    program.emit(*write, op="REPEAT", value=WINDOW - 3)
    program.emit(*idle, op="SETCNT", value=blocks - 2, counter=0)

    # First block has no earlier outputs to send
    program.emit(*write, op="REPEAT", value=OUTPUTS_PER_BLOCK - 1)
    program.emit(*idle, op="REPEAT", value=6)
    taps(program)

    program.label("block")
    program.emit(*write, op="REPEAT", value=OUTPUTS_PER_BLOCK - 1)
    for output in outputs:
        program.emit(*output)
    program.emit(*idle, op="REPEAT", value=4)
    taps(program, dict(op="LOOP", value="block", counter=0))
    for output in outputs:
        program.emit(*output)
    program.emit(*idle, op="STOP")
    return program


def reference(samples, stored, outputs):
    """Bit-exact r[n] = sum conj(c[k]) x[n + k] >> 15, round half up, saturate."""
    out = []
    for n in range(outputs):
        re = 0
        im = 0
        for k in range(LENGTH):
            xi, xq = split(samples[n + k])
            ci, cq = split(stored[k])
            re += xi * ci + xq * cq
            im += xq * ci - xi * cq
        rounding = 1 << (SHIFT - 1)
        out.append(join(sat16((re + rounding) >> SHIFT), sat16((im + rounding) >> SHIFT)))
    return out


def float_reference(samples, stored, outputs):
    x = np.array([complex(*split(w)) for w in samples])
    c = np.array([complex(*split(w)) for w in stored])
    return np.array([np.sum(np.conj(c) * x[n:n + LENGTH]) for n in range(outputs)]) / 2 ** SHIFT


def test_samples(stored, outputs, seed=33):
    """Noise with 32 times the stored sequence inserted at sample 13."""
    rng = np.random.default_rng(seed)
    count = outputs + LENGTH - 1
    noise = rng.normal(0, 4000, size=(count, 2))
    values = [[int(np.clip(np.round(i), -32768, 32767)), int(np.clip(np.round(q), -32768, 32767))] for i, q in noise]
    for k, word in enumerate(stored):
        ci, cq = split(word)
        values[13 + k][0] = int(np.clip(values[13 + k][0] + 32 * ci, -32768, 32767))
        values[13 + k][1] = int(np.clip(values[13 + k][1] + 32 * cq, -32768, 32767))
    return [join(i, q) for i, q in values]


def build_case(blocks=20):
    stored = sequence()
    outputs = blocks * OUTPUTS_PER_BLOCK
    samples = test_samples(stored, outputs)
    first, second = sequence_memories(stored)
    loader = load_program()
    program = correlation_program(blocks)
    linear = {m: dict(base=0, stride=1, length=0) for m in (DELAY, SEQUENCE_A, SEQUENCE_B)}
    modulo = {m: dict(base=0, stride=1, length=WINDOW) for m in (DELAY, SEQUENCE_A, SEQUENCE_B)}
    return Case(
        name="correlation32",
        writes=loader.image(linear) + program.image(modulo),
        lane_in0=first + second + samples,
        table_use=[loader.table_use(), program.table_use()],
        notes="run 0 loads the sequence twice, run 1 correlates %d samples" % len(samples),
    )
