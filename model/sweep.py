# Decoder table and address generator sweeps

import copy
from dataclasses import dataclass

from model.case import Case
from model.isa import TABLE_BASE, AluSlice, Program, RfSlice, agu_entry, alu_entry, rf_entry, xbar_entry
from model.tile import ModelError, Tile, apply_image, join

DEPTH = 10
WIDTH = {"alu": 21, "rf": 8, "xbar": 20, "agu": 8}


@dataclass(frozen=True)
class RawEntry:
    """A table entry given as its slice words."""
    values: tuple

    def words(self):
        return list(self.values)


HOLD = alu_entry({})
COPY = alu_entry({k: AluSlice(pack="add", pass_link=1) for k in range(5)})
RF_PLAIN = rf_entry()
NO_ROUTE = xbar_entry({})
NO_ACCESS = agu_entry({})
IDLE = (HOLD, RF_PLAIN, NO_ROUTE, NO_ACCESS)

# Memory windows written by the table sweep
ALU_BASE = (0x00, 0x14)
XBAR_BASE = (0x28, 0x3C)
TABLE_DUMP_WORDS = 0x50


def linear_from(base):
    return {m: dict(base=base, stride=1, length=0) for m in range(10)}


def fill_word(memory, address):
    """Fill word of a memory address: I lane address - 128, Q lane parity and address less 256."""
    return join(address - 128, ((memory % 2) << 8 | address) - 256)


def fill_run(count):
    """Write fill_word to addresses 0 to count - 1 of M0..M9, even memories from lane_in0, odd from lane_in1."""
    routes = {"W%d" % m: "IN%d" % (m % 2) for m in range(10)}
    program = Program()
    program.emit(HOLD, RF_PLAIN, xbar_entry(routes), agu_entry({m: ("write", "linear") for m in range(10)}), op="REPEAT", value=count - 1)
    program.emit(*IDLE, op="STOP")
    return program, linear_from(0), [fill_word(0, a) for a in range(count)], [fill_word(1, a) for a in range(count)]


def dump_run(count, config, modes=("linear",) * 10):
    """Stream count reads of every memory pair to the two lanes."""
    program = Program()
    for k in range(5):
        out = xbar_entry({"OUT0": "M%d" % (2 * k), "OUT1": "M%d" % (2 * k + 1)})
        read = agu_entry({2 * k: ("read", modes[2 * k]), 2 * k + 1: ("read", modes[2 * k + 1])})

        # Each lane word is the read data of the instruction six places later
        program.emit(HOLD, RF_PLAIN, out, NO_ACCESS, op="REPEAT", value=5)
        program.emit(HOLD, RF_PLAIN, out, read, op="REPEAT", value=count - 7)
        program.emit(HOLD, RF_PLAIN, NO_ROUTE, read, op="REPEAT", value=5)
    program.emit(*IDLE, op="STOP")
    return program, config, [], []


#
# Register-file addressing table
#

def rf_entries(pattern):
    """Ten RF entries per slice; entries 0 to 3 write every register once, the second pattern is the complement."""
    entries = []
    for e in range(DEPTH):
        slices = {}
        for k in range(5):
            a_write = (e + k) % 4
            b_write = (a_write + 1 + k % 3) % 4
            a_read = (a_write + (0, 1, 2)[e // 4]) % 4
            b_read = (b_write + (0, 3, 2)[e // 4]) % 4
            fields = [a_write, b_write, a_read, b_read]
            if pattern:
                fields = [3 - field for field in fields]
            slices[k] = RfSlice(*fields)
        entries.append(rf_entry(slices))
    return entries


def rf_run(pattern):
    """Every RF entry loads fresh operands and multiplies the registers it reads, then reads them back."""
    entries = rf_entries(pattern)
    multiply = alu_entry({k: AluSlice(mul_x="i", mul_y="i", add_en=1, pack="own_west") for k in range(5)})
    load = {"RFA%d" % k: "IN0" for k in range(5)}
    load.update({"RFB%d" % k: "IN1" for k in range(5)})
    load_out = xbar_entry(dict(load, OUT0="ALU1", OUT1="ALU3"))
    last_out = xbar_entry({"OUT0": "ALU4"})
    read_out = xbar_entry({"OUT0": "ALU1", "OUT1": "ALU3"})
    program = Program()

    # Write all eight registers
    for e in range(4):
        program.emit(HOLD, entries[e], xbar_entry(load), NO_ACCESS)

    # Show N1, N0 and N3, N2 in the instruction's WB and N4, N3 in the next one
    for e in range(DEPTH):
        program.emit(multiply, entries[e], load_out, NO_ACCESS)
        program.emit(HOLD, entries[e], last_out, NO_ACCESS)
    for e in range(DEPTH):
        program.emit(multiply, entries[e], read_out, NO_ACCESS)
        program.emit(HOLD, entries[e], last_out, NO_ACCESS, op="STOP" if e == DEPTH - 1 else "NEXT")
    count = 4 + DEPTH
    offset = 40 * pattern
    lane0 = [join(7 + 3 * n + offset, 0x0A00 + n + offset) for n in range(count)]
    lane1 = [join(-(11 + 5 * n) - offset, 0x0B00 + n + offset) for n in range(count)]
    return program, {}, lane0, lane1


#
# ALU function table
#

ALU_PROFILES = (
    dict(mul_x="diff", mul_y="rdiff", add_en=1, addend="acc", shift=6),
    dict(mul_x="rdiff", mul_y="diff", add_en=1, p_neg=1, addend="link", shift=5),
    dict(mul_x="diff", mul_y="diff", add_en=1, addend="lane", lane_q=1, shift=10),
    dict(mul_x="diff", mul_y="rdiff", add_en=1, addend="acc", addend_neg=1, shift=7),
    dict(mul_x="rdiff", mul_y="rdiff", add_en=0, p_neg=1, addend="link", shift=8),
    dict(mul_x="diff", mul_y="diff", add_en=1, p_neg=1, addend="acc", addend_neg=1, lane_q=1, shift=9),
    dict(mul_x="rdiff", mul_y="rdiff", add_en=1, addend="link", addend_neg=1, shift=4),
    dict(mul_x="rdiff", mul_y="diff", add_en=1, p_zero=1, addend="lane", shift=11),
    dict(mul_x="rdiff", mul_y="diff", add_en=1, p_neg=1, addend="acc", lane_q=1, shift=6),
    dict(mul_x="diff", mul_y="rdiff", add_en=1, addend="link", shift=9),
)

ARITHMETIC_PACKS = ("add", "sub", "add_half", "sub_half")
NARROW_PACKS = ("own_west", "west_own", "own_zero")

# Bits of mul_x, mul_y, p_neg, addend, addend_neg, lane_q and shift
ALU_FLIPPED = 0x3F | 1 << 7 | 0xFF << 9


def alu_packs(e, pattern):
    """Pack and pass of each ALU; an ALU whose pack hides N hands it to an east ALU that shows it."""
    if (e + pattern) % 2 == 0:
        roles = ("arithmetic", "link", "arithmetic", "link", "narrow")
    else:
        roles = ("narrow", "arithmetic", "link", "arithmetic", "link")
    packs = []
    passes = []
    for k, role in enumerate(roles):
        if role == "arithmetic":
            packs.append(ARITHMETIC_PACKS[(e + k + 2 * pattern) % 4])
            passes.append(0)
        elif role == "link":
            packs.append(NARROW_PACKS[(e + k + pattern) % 2])
            passes.append(int(k < 4 and roles[k + 1] != "link" and (e + pattern) % 3 == 0))
        else:
            packs.append(NARROW_PACKS[(e + 2 * pattern) % 3])
            passes.append(int(k < 4 and roles[k + 1] != "link" and (e + k) % 2 == 0))
    return packs, passes


def alu_entries(pattern):
    """Ten ALU entries from the profiles rotated over the slices; the second pattern flips the product and sum fields."""
    entries = []
    for e in range(DEPTH):
        packs, passes = alu_packs(e, pattern)
        words = []
        for k in range(5):
            word = AluSlice(pack=packs[k], pass_link=passes[k], **ALU_PROFILES[(e + 3 * k) % DEPTH]).encode()
            words.append(word ^ ALU_FLIPPED if pattern else word)
        entries.append(RawEntry(tuple(words)))
    return entries


def alu_run(pattern):
    """Ten ALU entries on fresh operands, forwards and backwards; every result goes to the ALU's even memory."""
    entries = alu_entries(pattern)
    routes = {"RFA%d" % k: "IN0" for k in range(5)}
    routes.update({"RFB%d" % k: "IN1" for k in range(5)})
    routes.update({"W%d" % (2 * k): "ALU%d" % k for k in range(5)})
    write = agu_entry({2 * k: ("write", "linear") for k in range(5)})
    order = list(range(DEPTH)) + list(reversed(range(DEPTH)))
    program = Program()
    for n, e in enumerate(order):
        program.emit(entries[e], RF_PLAIN, xbar_entry(routes), write, op="STOP" if n == len(order) - 1 else "NEXT")
    count = len(order)
    lane0 = [join(61 + 17 * n - 170 * (n % 3 == 0), 150 - 23 * n) for n in range(count)]
    lane1 = [join(-97 + 13 * n, 44 + 29 * (n % 5) - 120 * pattern) for n in range(count)]
    return program, linear_from(ALU_BASE[pattern]), lane0, lane1


#
# Crossbar routing table
#

RD_SOURCES = ["M%d" % m for m in range(10)] + ["IN0", "IN1"]
WB_DESTINATIONS = ["W%d" % m for m in range(10)] + ["OUT0", "OUT1"]


def xbar_entries(pattern):
    """Ten crossbar entries; each routes all five ALU results to write ports or lanes."""
    entries = []
    for e in range(DEPTH):
        routes = {}

        # Register files take memory words and lane words only, so products stay in 16 bits
        for k in range(5):
            routes["RFA%d" % k] = RD_SOURCES[(2 * k + 5 * e + 6 * pattern) % 12]
            routes["RFB%d" % k] = RD_SOURCES[(2 * k + 1 + 7 * e + 6 * pattern) % 12]
        start = 5 * (e + pattern) % 12
        for i in range(12):
            destination = WB_DESTINATIONS[(start + i) % 12]
            if i < 5:
                routes[destination] = "ALU%d" % ((i + e + pattern) % 5)
            else:
                routes[destination] = RD_SOURCES[(3 * i + e + 5 * pattern) % 12]
        entries.append(xbar_entry(routes))
    return entries


def xbar_run(pattern):
    """Ten crossbar entries on one known word per memory and on lane words; every memory writes."""
    entries = xbar_entries(pattern)
    multiply = alu_entry({k: AluSlice(mul_x="i", mul_y="i", add_en=1, pack="own_zero") for k in range(5)})
    write = agu_entry({m: ("write", "linear") for m in range(10)})
    program = Program()
    program.emit(multiply, RF_PLAIN, entries[0], agu_entry({m: ("read", "linear") for m in range(10)}))
    for e in range(DEPTH):
        program.emit(multiply, RF_PLAIN, entries[e], write, op="STOP" if e == DEPTH - 1 else "NEXT")
    config = {m: dict(base=XBAR_BASE[pattern] + m, stride=1, length=0) for m in range(10)}
    lane0 = [join(10 + 2 * n, 0x1A00 + n) for n in range(40)]
    lane1 = [join(11 + 2 * n, 0x1B00 + n) for n in range(40)]
    return program, config, lane0, lane1


#
# Address generation table
#

# Access and mode codes; the complement of a reader is a writer
READERS = (0b1101, 0b0101, 0b1001, 0b0100)
WRITERS = (0b0010, 0b0110, 0b1010, 0b1000)

# Added to the number of ones of the entry index, so that no reader code serves more than three entries
READER_TWIST = (0, 0, 2, 0, 0, 2, 0, 0, 2, 2)


def agu_entries(pattern):
    """Ten AGU entries; in each slice one memory reads and the other writes, and the complement swaps them."""
    columns = []
    for k in range(5):
        pairs = {}
        for e in range(DEPTH):

            # Entries whose indices differ in one bit differ in their readers
            reader = (bin(e).count("1") + READER_TWIST[e] + k) % 4
            others = sum(1 for r, _ in pairs.values() if r == reader)

            # Give an idle reader a writer that works, since two idle memories show nothing
            writer = (others + k) % 3 if reader == 3 else (others + k + reader) % 4
            pairs[e] = (reader, writer)
        words = [READERS[r] | WRITERS[w] << 4 for r, w in pairs.values()]
        columns.append([word ^ 0xFF if pattern else word for word in words])
    return [RawEntry(tuple(columns[k][e] for k in range(5))) for e in range(DEPTH)]


def agu_run(pattern):
    """Ten AGU entries in three orders; each reader's word goes to the writer of its slice and along the ALU links."""
    entries = agu_entries(pattern)
    chain = alu_entry({k: AluSlice(pack="add") for k in range(5)})
    reader = [2 * k + pattern for k in range(5)]
    writer = [2 * k + 1 - pattern for k in range(5)]
    routes = {"RFA%d" % k: "M%d" % reader[k] for k in range(5)}
    routes.update({"W%d" % writer[k]: "ALU%d" % k for k in range(5)})
    routes.update({"OUT0": "ALU4", "OUT1": "ALU2"})
    order = list(range(DEPTH)) + list(reversed(range(DEPTH))) + [(3 * n + 1) % DEPTH for n in range(DEPTH)]
    program = Program()
    for n, e in enumerate(order):

        # Start the sums from plain copies, since the results before the run are not known
        alu = COPY if n == 0 else chain
        program.emit(alu, RF_PLAIN, xbar_entry(routes), entries[e], op="STOP" if n == len(order) - 1 else "NEXT")
    config = {m: dict(base=0x90 + 0x20 * pattern, stride=5, length=(9, 11, 13)[m % 3]) for m in reader}
    config.update({m: dict(base=0x0B + 0x10 * pattern, stride=3, length=(7, 8, 10)[m % 3]) for m in writer})
    return program, config, [], []


#
# Address generators with long strides
#

STRIDES = (64, 128, 255)
STRIDE_MODES = ("linear", "modulo", "bitrev")
STRIDE_READS = 8


def stride_base(run, agu):
    """Bases with bit 7 set in two runs of three; the second run holds the complement of the first."""
    first = 0x80 | (0x25 * agu + 0x13) & 0x7F
    return (first, first ^ 0xFF, 0xC0 | (0x17 * agu + 0x05) & 0x3F)[run]


def stride_run(run):
    """Eight reads of every memory with one long stride; the modes rotate over the memories."""
    config = {m: dict(base=stride_base(run, m), stride=STRIDES[run], length=0) for m in range(10)}
    modes = [STRIDE_MODES[(m + run) % 3] for m in range(10)]
    return dump_run(STRIDE_READS, config, modes)


#
# Cases
#

def trim_lanes(parts):
    """Cut each run's lane words to the number that the run takes."""
    tile = Tile(table_depth=DEPTH)
    trimmed = []
    for program, config, words0, words1 in parts:
        tile.lane_in[0].extend(words0)
        tile.lane_in[1].extend(words1)
        apply_image(tile, program.image(config))
        left = [len(tile.lane_in[0]), len(tile.lane_in[1])]
        tile.lane_in[0].clear()
        tile.lane_in[1].clear()
        trimmed.append((program, config, words0[:len(words0) - left[0]], words1[:len(words1) - left[1]]))
    return trimmed


def table_sweep_parts():
    parts = [fill_run(TABLE_DUMP_WORDS)]
    for build in (rf_run, alu_run, xbar_run):
        parts += [build(0), build(1)]
    parts.append(dump_run(TABLE_DUMP_WORDS, linear_from(0)))
    return trim_lanes(parts)


def agu_sweep_parts():
    parts = [fill_run(256)]
    parts += [stride_run(run) for run in range(len(STRIDES))]
    parts += [agu_run(0), agu_run(1)]
    parts.append(dump_run(256, linear_from(0)))
    return trim_lanes(parts)


def assemble(name, parts, notes):
    writes = []
    lane0 = []
    lane1 = []
    table_use = []
    for program, config, words0, words1 in parts:
        writes += program.image(config)
        lane0 += words0
        lane1 += words1
        table_use.append(program.table_use())
    return Case(name=name, writes=writes, lane_in0=lane0, lane_in1=lane1, table_use=table_use, notes=notes)


def table_sweep_case():
    return assemble("table_sweep", table_sweep_parts(),
                    "RF, ALU and crossbar tables filled to ten entries twice; results on the lanes and in a memory dump")


def agu_sweep_case():
    return assemble("agu_sweep", agu_sweep_parts(),
                    "strides 64, 128 and 255 on all ten AGUs, the AGU table filled to ten entries twice, a full memory dump")


#
# Sensitivity of the outputs to the table words
#

SWEPT = {
    "table_sweep": {1: "rf", 2: "rf", 3: "alu", 4: "alu", 5: "xbar", 6: "xbar"},
    "agu_sweep": {4: "agu", 5: "agu"},
}


def run_outputs(tile, writes, words0, words1, window):
    """Lane words, status and memory words after one run."""
    start = [len(tile.lane_out[0]), len(tile.lane_out[1])]
    tile.lane_in[0].extend(words0)
    tile.lane_in[1].extend(words1)
    try:
        apply_image(tile, writes, max_cycles=20000)
    except ModelError as error:
        return ("error", str(error))
    if tile.lane_in[0] or tile.lane_in[1]:
        return ("lanes left", len(tile.lane_in[0]), len(tile.lane_in[1]))
    return (tile.lane_out[0][start[0]:], tile.lane_out[1][start[1]:], tile.status() & 0xFF, tile.collisions,
            [tile.memory[m][:window] for m in range(10)])


def table_words(writes, kind):
    """Positions and values of the table words of one kind, by (entry, slice)."""
    base = TABLE_BASE[kind]
    return {((a - base) // 8, (a - base) % 8): (n, d) for n, (a, d) in enumerate(writes) if base <= a < base + 0x80}


def sensitivity(parts, swept, window, bits=False):
    """Replay each swept run with one table word changed and report the changes that no output shows.

    A word is changed to the word of every entry whose index differs in one bit, to the last entry's word and
    to the word it held before the run; with bits, every bit is also inverted. Outputs are the run's lane words
    and status and the memory words below window, which the dump run sends out.
    """
    tile = Tile(table_depth=DEPTH)
    before = []
    for program, config, words0, words1 in parts:
        before.append(copy.deepcopy(tile))
        run_outputs(tile, program.image(config), words0, words1, window)
    hidden = []
    tried = 0
    for r, kind in swept.items():
        program, config, words0, words1 = parts[r]
        writes = program.image(config)
        reference = run_outputs(copy.deepcopy(before[r]), writes, words0, words1, window)
        words = table_words(writes, kind)
        for (e, s), (n, data) in sorted(words.items()):
            changes = {}
            for f in sorted({e ^ 1, e ^ 2, e ^ 4, e ^ 8, DEPTH - 1}):
                if (f, s) in words:
                    changes["entry %d" % f] = words[(f, s)][1]
            old = before[r].tables[kind][e][s]
            changes["previous"] = 0 if old is None else old
            if bits:
                width = 10 if (kind, s) == ("xbar", 5) else WIDTH[kind]
                changes.update({"bit %d" % b: data ^ 1 << b for b in range(width)})
            for label, value in changes.items():
                if value == data:
                    continue
                changed = list(writes)
                changed[n] = (changed[n][0], value)
                tried += 1
                if run_outputs(copy.deepcopy(before[r]), changed, words0, words1, window) == reference:
                    hidden.append((r, kind, e, s, label, (data >> int(label[4:])) & 1 if label.startswith("bit") else None))
    return tried, hidden


def main():
    """Print, per table kind, how many single-bit inversions of a swept table word change an output."""
    for name, parts, window in (("table_sweep", table_sweep_parts(), TABLE_DUMP_WORDS), ("agu_sweep", agu_sweep_parts(), 256)):
        swept = SWEPT[name]
        print("%s: replaying %d runs" % (name, len(swept)))
        tried, hidden = sensitivity(parts, swept, window, bits=True)
        for kind in sorted(set(swept.values())):
            words = {}
            for r, k in swept.items():
                if k == kind:
                    program, config, _, _ = parts[r]
                    words[r] = table_words(program.image(config), kind)
            inversions = sum(10 if (kind, s) == ("xbar", 5) else WIDTH[kind] for run in words.values() for _, s in run)
            missed = sum(1 for h in hidden if h[1] == kind and h[4].startswith("bit"))
            others = sum(1 for h in hidden if h[1] == kind and not h[4].startswith("bit"))
            print("  %s: %d of %d bit inversions change an output, %d other changes do not" % (kind, inversions - missed, inversions, others))


if __name__ == "__main__":
    main()
