# Real FIR kernel

import numpy as np

from model.case import Case
from model.isa import AluSlice, Program, agu_entry, alu_entry, rf_entry, xbar_entry
from model.tile import join, sat16, split

TAPS = 20
LANES = 5
WINDOW = TAPS + LANES - 1
DELAY = 0
COEFFICIENT = (1, 3, 5, 7, 9)

HOLD = alu_entry({})
RF_PLAIN = rf_entry()
NO_ROUTE = xbar_entry({})
NO_ACCESS = agu_entry({})


def coefficients():
    """Hamming-windowed low-pass, cut-off 0.2 of the sample rate, gain 0.9, Q15."""
    n = np.arange(TAPS) - (TAPS - 1) / 2
    ideal = 0.4 * np.sinc(0.4 * n) * np.hamming(TAPS)
    ideal *= 0.9 / ideal.sum()
    return [int(np.floor(v * 32768 + 0.5)) for v in ideal], ideal


def coefficient_memory(k, taps):
    """Read order of ALU k's coefficients: entry r weights sample 5m - 19 + r."""
    words = []
    for r in range(WINDOW):
        t = k + TAPS - 1 - r
        words.append(join(taps[t] if 0 <= t < TAPS else 0, 0))
    return words


def load_program():
    program = Program()
    for k, memory in enumerate(COEFFICIENT):
        program.emit(HOLD, RF_PLAIN, xbar_entry({"W%d" % memory: "IN0"}), agu_entry({memory: ("write", "linear")}), op="REPEAT", value=WINDOW - 1)

    # Clear the delay line; a write with no source writes 0
    program.emit(HOLD, RF_PLAIN, NO_ROUTE, agu_entry({DELAY: ("write", "linear")}), op="REPEAT", value=WINDOW - 1)
    program.emit(HOLD, RF_PLAIN, NO_ROUTE, NO_ACCESS, op="STOP")
    return program


def fir_program(blocks):
    """Five outputs per block, one per ALU, from a 24-word circular delay line."""
    product = dict(mul_x="i", mul_y="i", add_en=1)
    first = alu_entry({k: AluSlice(**product) for k in range(LANES)})
    middle = alu_entry({k: AluSlice(addend="acc", **product) for k in range(LANES)})
    last = alu_entry({k: AluSlice(addend="acc", shift=15, pack="own_zero", **product) for k in range(LANES)})
    routes = {"RFA%d" % k: "M%d" % DELAY for k in range(LANES)}
    routes.update({"RFB%d" % k: "M%d" % COEFFICIENT[k] for k in range(LANES)})
    tap = (xbar_entry(routes), agu_entry({m: ("read", "modulo") for m in (DELAY,) + COEFFICIENT}))
    write = (HOLD, RF_PLAIN, xbar_entry({"W%d" % DELAY: "IN0"}), agu_entry({DELAY: ("write", "modulo")}))
    idle = (HOLD, RF_PLAIN, NO_ROUTE, NO_ACCESS)
    outputs = [(HOLD, RF_PLAIN, xbar_entry({"OUT0": "ALU%d" % k}), NO_ACCESS) for k in range(LANES)]

    program = Program()
    program.emit(*idle, op="SETCNT", value=blocks - 2, counter=0)

    # First block has no earlier outputs to send
    program.emit(*write, op="REPEAT", value=LANES - 1)
    program.emit(*idle, op="REPEAT", value=6)
    program.emit(first, RF_PLAIN, *tap)
    program.emit(middle, RF_PLAIN, *tap, op="REPEAT", value=WINDOW - 3)
    program.emit(last, RF_PLAIN, *tap)

    # Later blocks send the previous five outputs while the new samples settle
    program.label("block")
    program.emit(*write, op="REPEAT", value=LANES - 1)
    for output in outputs:
        program.emit(*output)
    program.emit(*idle, op="REPEAT", value=1)
    program.emit(first, RF_PLAIN, *tap)
    program.emit(middle, RF_PLAIN, *tap, op="REPEAT", value=WINDOW - 3)
    program.emit(last, RF_PLAIN, *tap, op="LOOP", value="block", counter=0)
    for output in outputs:
        program.emit(*output)
    program.emit(*idle, op="STOP")
    return program


def reference(samples, taps):
    """Bit-exact outputs: 40-bit sums of Q15 products, round half up, saturate."""
    values = [split(w)[0] for w in samples]
    out = []
    for n in range(len(values)):
        total = sum(taps[t] * values[n - t] for t in range(TAPS) if n - t >= 0)
        out.append(join(sat16((total + (1 << 14)) >> 15), 0))
    return out


def float_reference(samples, weights):
    values = np.array([split(w)[0] for w in samples], dtype=float)
    return np.convolve(values, weights)[: len(values)]


def test_samples(seed=20, blocks=12):
    rng = np.random.default_rng(seed)
    count = blocks * LANES
    values = [int(v) for v in rng.integers(-24000, 24000, size=count)]
    values[20:35] = [32767] * 15
    values[35:45] = [0] * 10
    return [join(v, 0) for v in values]


def build_case(blocks=12):
    taps, _ = coefficients()
    samples = test_samples(blocks=blocks)
    loader = load_program()
    program = fir_program(blocks)
    load_words = []
    for k in range(LANES):
        load_words += coefficient_memory(k, taps)
    linear = {m: dict(base=0, stride=1, length=0) for m in (DELAY,) + COEFFICIENT}
    modulo = {m: dict(base=0, stride=1, length=WINDOW) for m in (DELAY,) + COEFFICIENT}
    return Case(
        name="fir20",
        writes=loader.image(linear) + program.image(modulo),
        lane_in0=load_words + samples,
        table_use=[loader.table_use(), program.table_use()],
        notes="run 0 loads coefficients, run 1 filters %d samples" % len(samples),
    )
