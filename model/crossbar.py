# Crossbar coverage test

from model.case import Case
from model.isa import AluSlice, Program, agu_entry, alu_entry, rf_entry, xbar_entry
from model.tile import join

SOURCES = ["M%d" % m for m in range(10)] + ["ALU%d" % k for k in range(5)] + ["IN0", "IN1"]
DESTINATIONS = (["RFA%d" % k for k in range(5)] + ["RFB%d" % k for k in range(5)]
                + ["W%d" % m for m in range(10)] + ["OUT0", "OUT1"])
ROTATIONS = len(SOURCES)
PER_RUN = 4
ADDRESSES = 3 * PER_RUN

COPY = alu_entry({k: AluSlice(pack="add", pass_link=1) for k in range(5)})
HOLD = alu_entry({})
PROBE_I = alu_entry({k: AluSlice(mul_x="i", mul_y="i", add_en=1, pack="own_zero") for k in range(5)})
PROBE_Q = alu_entry({k: AluSlice(mul_x="i", mul_y="q", add_en=1, pack="own_zero") for k in range(5)})
RF_PLAIN = rf_entry()
RF_CONSTANT = rf_entry({k: rf_entry().slices[k].__class__(a_write=1) for k in range(5)})
RF_PROBE = rf_entry({k: rf_entry().slices[k].__class__(a_read=1) for k in range(5)})
NO_ROUTE = xbar_entry({})
NO_ACCESS = agu_entry({})
READ_ALL = agu_entry({m: ("read", "linear") for m in range(10)})
WRITE_ALL = agu_entry({m: ("write", "linear") for m in range(10)})
OUTPUTS = [
    xbar_entry({"OUT0": "ALU0", "OUT1": "ALU1"}),
    xbar_entry({"OUT0": "ALU2", "OUT1": "ALU3"}),
    xbar_entry({"OUT0": "ALU4"}),
]
CONSTANT = join(1, 1)


def rotation(j):
    """Destination i takes source (i + j) mod 17."""
    return {d: SOURCES[(i + j) % ROTATIONS] for i, d in enumerate(DESTINATIONS)}


def fill_word(memory, address):
    return (0x40 + memory) << 24 | address << 8 | memory


def emit_outputs(program):
    for route in OUTPUTS:
        program.emit(HOLD, RF_PLAIN, route, NO_ACCESS)


def fill_run():
    """Write fill_word(m, a) to every memory for a < ADDRESSES."""
    program = Program()
    lane0 = []
    lane1 = []
    for k in range(5):
        routes = xbar_entry({"W%d" % (2 * k): "IN0", "W%d" % (2 * k + 1): "IN1"})
        access = agu_entry({2 * k: ("write", "linear"), 2 * k + 1: ("write", "linear")})
        program.emit(HOLD, RF_PLAIN, routes, access, op="REPEAT", value=ADDRESSES - 1)
        lane0 += [fill_word(2 * k, a) for a in range(ADDRESSES)]
        lane1 += [fill_word(2 * k + 1, a) for a in range(ADDRESSES)]
    program.emit(HOLD, RF_PLAIN, NO_ROUTE, NO_ACCESS, op="STOP")
    return program, lane0, lane1


def rotation_run(first, count, lane_counter):
    """Route rotations first..first+count-1 and send every destination's word out."""
    program = Program()
    lane0 = [CONSTANT]
    lane1 = []
    program.emit(HOLD, RF_CONSTANT, xbar_entry({"RFA%d" % k: "IN0" for k in range(5)}), NO_ACCESS)
    for j in range(first, first + count):
        routes = rotation(j)
        program.emit(COPY, RF_PLAIN, xbar_entry({"RFA%d" % k: "M%d" % (2 * k) for k in range(5)}), READ_ALL)
        program.emit(HOLD, RF_PLAIN, NO_ROUTE, READ_ALL)
        program.emit(HOLD, RF_PLAIN, NO_ROUTE, NO_ACCESS, op="REPEAT", value=3)
        program.emit(HOLD, RF_PLAIN, xbar_entry(routes), WRITE_ALL)
        program.emit(COPY, RF_PLAIN, NO_ROUTE, NO_ACCESS)
        emit_outputs(program)
        program.emit(PROBE_I, RF_PROBE, NO_ROUTE, NO_ACCESS)
        emit_outputs(program)
        program.emit(PROBE_Q, RF_PROBE, NO_ROUTE, NO_ACCESS)
        emit_outputs(program)

        # Lane words taken in RD come before those taken in WB
        for stage in ("RF", "other"):
            for lane, words in (("IN0", lane0), ("IN1", lane1)):
                if any(s == lane and d.startswith("RF") == (stage == "RF") for d, s in routes.items()):
                    lane_counter[lane] += 1
                    words.append((0x1A000000 if lane == "IN0" else 0x1B000000) + lane_counter[lane])
    program.emit(HOLD, RF_PLAIN, NO_ROUTE, NO_ACCESS, op="STOP")
    return program, lane0, lane1


def dump_run(count):
    """Send the words captured at addresses 3j + 2 of all ten memories."""
    program = Program()
    for _ in range(count):
        program.emit(COPY, RF_PLAIN, xbar_entry({"RFA%d" % k: "M%d" % (2 * k) for k in range(5)}), READ_ALL)
        emit_outputs(program)
        program.emit(COPY, RF_PLAIN, xbar_entry({"RFA%d" % k: "M%d" % (2 * k + 1) for k in range(5)}), NO_ACCESS)
        emit_outputs(program)
    program.emit(HOLD, RF_PLAIN, NO_ROUTE, NO_ACCESS, op="STOP")
    return program


def build_case():
    writes = []
    table_use = []
    lane0 = []
    lane1 = []
    program, words0, words1 = fill_run()
    writes += program.image({m: dict(base=0, stride=1) for m in range(10)})
    table_use.append(program.table_use())
    lane0 += words0
    lane1 += words1
    counter = {"IN0": 0, "IN1": 0}
    for first in range(0, ROTATIONS, PER_RUN):
        count = min(PER_RUN, ROTATIONS - first)
        program, words0, words1 = rotation_run(first, count, counter)
        writes += program.image({m: dict(base=0, stride=1) for m in range(10)})
        table_use.append(program.table_use())
        lane0 += words0
        lane1 += words1
        program = dump_run(count)
        writes += program.image({m: dict(base=2, stride=3) for m in range(10)})
        table_use.append(program.table_use())
    return Case(
        name="crossbar",
        writes=writes,
        lane_in0=lane0,
        lane_in1=lane1,
        table_use=table_use,
        notes="every source to every destination: 17 rotations in groups of 4, each group followed by a dump run",
    )


def expected_outputs():
    """Lane words predicted from the routing alone, without the model."""
    out0 = []
    out1 = []
    counter = {"IN0": 0, "IN1": 0}
    for first in range(0, ROTATIONS, PER_RUN):
        count = min(PER_RUN, ROTATIONS - first)
        captured = []
        for local, j in enumerate(range(first, first + count)):
            routes = rotation(j)
            base = 3 * local
            values = {"M%d" % m: fill_word(m, base + 1) for m in range(10)}
            values.update({"ALU%d" % k: fill_word(2 * k, base) for k in range(5)})
            at_rd = dict(values)
            at_wb = dict(values)
            for stage, table in (("RF", at_rd), ("other", at_wb)):
                for lane in ("IN0", "IN1"):
                    if any(s == lane and d.startswith("RF") == (stage == "RF") for d, s in routes.items()):
                        counter[lane] += 1
                        table[lane] = (0x1A000000 if lane == "IN0" else 0x1B000000) + counter[lane]
            rfa = [at_rd[routes["RFA%d" % k]] for k in range(5)]
            rfb = [at_rd[routes["RFB%d" % k]] for k in range(5)]
            captured.append([at_wb[routes["W%d" % m]] for m in range(10)])
            out0.append(at_wb[routes["OUT0"]])
            out1.append(at_wb[routes["OUT1"]])
            for words in (rfa, [join(w >> 16, 0) for w in rfb], [join(w & 0xFFFF, 0) for w in rfb]):
                out0 += [words[0], words[2], words[4]]
                out1 += [words[1], words[3]]
        for memories in captured:
            out0 += [memories[0], memories[4], memories[8], memories[1], memories[5], memories[9]]
            out1 += [memories[2], memories[6], memories[3], memories[7]]
    return out0, out1
