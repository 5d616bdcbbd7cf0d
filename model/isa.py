# Instruction set and table encodings

from dataclasses import dataclass, field

OPS = {
    "NEXT": 0,
    "JUMP": 1,
    "LOOP": 2,
    "SETCNT": 3,
    "WAIT": 4,
    "REPEAT": 5,
    "RESTART": 6,
    "STOP": 7,
}
OP_NAMES = {code: name for name, code in OPS.items()}

# Multiplier input select codes
MUL_CODES = {"i": 0, "q": 1, "sum": 2, "diff": 3, "rdiff": 4, "zero": 5}

# Addend select codes
ADDEND_CODES = {"zero": 0, "acc": 1, "link": 2, "lane": 3}

# Pack codes
PACK_CODES = {
    "hold": 0,
    "own_west": 1,
    "west_own": 2,
    "add": 3,
    "sub": 4,
    "add_half": 5,
    "sub_half": 6,
    "own_zero": 7,
}

# Memory access and address modes
ACCESS_CODES = {"none": 0, "read": 1, "write": 2}
MODE_CODES = {"linear": 0, "modulo": 1, "bitrev": 2, "hold": 3}

# Crossbar sources
SOURCE_CODES = {"none": 0}
for _m in range(10):
    SOURCE_CODES["M%d" % _m] = 1 + _m
for _k in range(5):
    SOURCE_CODES["ALU%d" % _k] = 11 + _k
SOURCE_CODES["IN0"] = 16
SOURCE_CODES["IN1"] = 17
SOURCE_NAMES = {code: name for name, code in SOURCE_CODES.items()}

# Crossbar destinations: (slice, bit offset)
DESTINATIONS = {}
for _k in range(5):
    DESTINATIONS["RFA%d" % _k] = (_k, 0)
    DESTINATIONS["RFB%d" % _k] = (_k, 5)
    DESTINATIONS["W%d" % (2 * _k)] = (_k, 10)
    DESTINATIONS["W%d" % (2 * _k + 1)] = (_k, 15)
DESTINATIONS["OUT0"] = (5, 0)
DESTINATIONS["OUT1"] = (5, 5)

# Ring address map
ADDR_PROGRAM = 0x0000
ADDR_ALU_TABLE = 0x0100
ADDR_RF_TABLE = 0x0180
ADDR_XBAR_TABLE = 0x0200
ADDR_AGU_TABLE = 0x0280
ADDR_AGU_CONFIG = 0x0300
ADDR_CONTROL = 0x0400
ADDR_STATUS = 0x0401
ADDR_COLLISIONS = 0x0402
ADDR_PARAMETERS = 0x0403

TABLE_KINDS = ("alu", "rf", "xbar", "agu")
TABLE_BASE = {
    "alu": ADDR_ALU_TABLE,
    "rf": ADDR_RF_TABLE,
    "xbar": ADDR_XBAR_TABLE,
    "agu": ADDR_AGU_TABLE,
}
TABLE_SLICES = {"alu": 5, "rf": 5, "xbar": 6, "agu": 5}


@dataclass(frozen=True)
class AluSlice:
    mul_x: str = "zero"
    mul_y: str = "zero"
    add_en: int = 0
    p_neg: int = 0
    p_zero: int = 0
    addend: str = "zero"
    addend_neg: int = 0
    lane_q: int = 0
    shift: int = 0
    pack: str = "hold"
    pass_link: int = 0

    def encode(self):
        if not 0 <= self.shift <= 15:
            raise ValueError("shift %d out of range" % self.shift)
        for flag in (self.add_en, self.p_neg, self.p_zero, self.addend_neg, self.lane_q, self.pass_link):
            if flag not in (0, 1):
                raise ValueError("flag %r is not 0 or 1" % flag)
        word = MUL_CODES[self.mul_x]
        word |= MUL_CODES[self.mul_y] << 3
        word |= self.add_en << 6
        word |= self.p_neg << 7
        word |= self.p_zero << 8
        word |= ADDEND_CODES[self.addend] << 9
        word |= self.addend_neg << 11
        word |= self.lane_q << 12
        word |= self.shift << 13
        word |= PACK_CODES[self.pack] << 17
        word |= self.pass_link << 20
        return word


@dataclass(frozen=True)
class RfSlice:
    a_write: int = 0
    b_write: int = 0
    a_read: int = 0
    b_read: int = 0

    def encode(self):
        for entry in (self.a_write, self.b_write, self.a_read, self.b_read):
            if not 0 <= entry <= 3:
                raise ValueError("register entry %d out of range" % entry)
        return self.a_write | self.b_write << 2 | self.a_read << 4 | self.b_read << 6


@dataclass(frozen=True)
class AluEntry:
    slices: tuple = tuple(AluSlice() for _ in range(5))

    def words(self):
        return [s.encode() for s in self.slices]


@dataclass(frozen=True)
class RfEntry:
    slices: tuple = tuple(RfSlice() for _ in range(5))

    def words(self):
        return [s.encode() for s in self.slices]


@dataclass(frozen=True)
class XbarEntry:
    # Sorted (destination, source) pairs
    routes: tuple = ()

    def words(self):
        words = [0] * 6
        for destination, source in self.routes:
            slice_index, offset = DESTINATIONS[destination]
            words[slice_index] |= SOURCE_CODES[source] << offset
        return words


@dataclass(frozen=True)
class AguEntry:
    # Sorted (memory, access, mode) triples
    accesses: tuple = ()

    def words(self):
        words = [0] * 5
        for memory, access, mode in self.accesses:
            code = ACCESS_CODES[access] | MODE_CODES[mode] << 2
            words[memory // 2] |= code << (4 * (memory % 2))
        return words


def alu_entry(slices):
    """Build an ALU entry from a dict {k: AluSlice}; missing ALUs hold."""
    return AluEntry(tuple(slices.get(k, AluSlice()) for k in range(5)))


def rf_entry(slices=None):
    slices = slices or {}
    return RfEntry(tuple(slices.get(k, RfSlice()) for k in range(5)))


def xbar_entry(routes):
    """Build a crossbar entry from {destination: source}."""
    for destination, source in routes.items():
        if destination not in DESTINATIONS or source not in SOURCE_CODES:
            raise ValueError("bad route %s <- %s" % (destination, source))
    return XbarEntry(tuple(sorted(routes.items())))


def agu_entry(accesses):
    """Build an address generation entry from {memory: (access, mode)}."""
    items = []
    for memory, (access, mode) in sorted(accesses.items()):
        if access not in ("read", "write") or mode not in MODE_CODES:
            raise ValueError("bad access %r" % ((access, mode),))
        items.append((memory, access, mode))
    return AguEntry(tuple(items))


def encode_instruction(alu, rf, xbar, agu, op="NEXT", value=0, step=0, counter=0):
    for index in (alu, rf, xbar, agu):
        if not 0 <= index <= 15:
            raise ValueError("table index %d out of range" % index)
    if not 0 <= value <= 255 or step not in (0, 1) or counter not in (0, 1):
        raise ValueError("bad sequencer field")
    word = alu | rf << 4 | xbar << 8 | agu << 12
    word |= (value & 0xFF) << 16
    word |= step << 28
    word |= counter << 29
    word |= OPS[op] << 30
    return word


def agu_config_words(base=0, stride=1, length=0, step=0, double=0):
    word0 = (base & 0xFF) | (stride & 0xFF) << 8 | (length & 0xFF) << 16
    word1 = (step & 0xFF) | (double & 1) << 8
    return word0, word1


@dataclass
class Instruction:
    alu: object
    rf: object
    xbar: object
    agu: object
    op: str = "NEXT"
    value: object = 0
    step: int = 0
    counter: int = 0


class Program:
    """Assembler: collects instructions and table entries, resolves labels."""

    def __init__(self):
        self.instructions = []
        self.labels = {}
        self.tables = {kind: [] for kind in TABLE_KINDS}
        self.forced = {kind: {} for kind in TABLE_KINDS}

    def index(self, kind, entry):
        if isinstance(entry, int):
            return entry
        table = self.tables[kind]
        if entry not in table:
            table.append(entry)
        return table.index(entry)

    def label(self, name):
        self.labels[name] = len(self.instructions)

    def here(self):
        return len(self.instructions)

    def emit(self, alu, rf, xbar, agu, op="NEXT", value=0, step=0, counter=0):
        """Append one instruction; an int table field is a raw index."""
        fields = [self.index(kind, entry) for kind, entry in zip(TABLE_KINDS, (alu, rf, xbar, agu))]
        self.instructions.append(Instruction(*fields, op=op, value=value, step=step, counter=counter))
        return len(self.instructions) - 1

    def words(self):
        words = []
        for ins in self.instructions:
            value = self.labels[ins.value] if isinstance(ins.value, str) else ins.value
            words.append(encode_instruction(ins.alu, ins.rf, ins.xbar, ins.agu, ins.op, value, ins.step, ins.counter))
        if len(words) > 256:
            raise ValueError("program has %d words" % len(words))
        return words

    def table_use(self):
        return {kind: len(self.tables[kind]) for kind in TABLE_KINDS}

    def image(self, agu_config, start=0, load_address=0, clear=True):
        """Ring writes (address, data) that load and start this program."""
        writes = []
        for i, word in enumerate(self.words()):
            writes.append((ADDR_PROGRAM + ((load_address + i) & 0xFF), word))
        for kind in TABLE_KINDS:
            for e, entry in enumerate(self.tables[kind]):
                for s, word in enumerate(entry.words()):
                    writes.append((TABLE_BASE[kind] + 8 * e + s, word))
        for agu in range(10):
            config = agu_config.get(agu, {})
            for w, word in enumerate(agu_config_words(**config)):
                writes.append((ADDR_AGU_CONFIG + 2 * agu + w, word))
        control = (start & 0xFF) | 1 << 8 | (1 << 10 if clear else 0)
        writes.append((ADDR_CONTROL, control))
        return writes


def pack_word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def lane_i(word):
    value = (word >> 16) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def lane_q(word):
    value = word & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value
