# Cycle-level model of the ALU tile

from collections import deque

from model.isa import (
    ADDR_AGU_CONFIG,
    ADDR_CONTROL,
    ADDR_COLLISIONS,
    ADDR_PARAMETERS,
    ADDR_STATUS,
    DESTINATIONS,
    OP_NAMES,
    TABLE_BASE,
    TABLE_SLICES,
)

MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def reverse8(value):
    return int("{:08b}".format(value & 0xFF)[::-1], 2)


def split(word):
    return signed(word >> 16, 16), signed(word, 16)


def join(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def decode_alu(word):
    return {
        "mul_x": word & 7,
        "mul_y": (word >> 3) & 7,
        "add_en": (word >> 6) & 1,
        "p_neg": (word >> 7) & 1,
        "p_zero": (word >> 8) & 1,
        "addend": (word >> 9) & 3,
        "addend_neg": (word >> 11) & 1,
        "lane_q": (word >> 12) & 1,
        "shift": (word >> 13) & 15,
        "pack": (word >> 17) & 7,
        "pass": (word >> 20) & 1,
    }


def decode_rf(word):
    return (word & 3, (word >> 2) & 3, (word >> 4) & 3, (word >> 6) & 3)


def decode_xbar(words):
    routes = {}
    for destination, (slice_index, offset) in DESTINATIONS.items():
        code = (words[slice_index] >> offset) & 31
        if 1 <= code <= 17:
            routes[destination] = code
    return routes


def decode_agu(words):
    accesses = []
    for memory in range(10):
        code = (words[memory // 2] >> (4 * (memory % 2))) & 15
        access = code & 3
        accesses.append((access, code >> 2))
    return accesses


def multiplier_input(code, word):
    i, q = split(word)
    if code == 0:
        return i
    if code == 1:
        return q
    if code == 2:
        return (i + q) >> 1
    if code == 3:
        return (i - q) >> 1
    if code == 4:
        return (q - i) >> 1
    return 0


class Issued:
    """One instruction in the pipeline, identified by its read cycle R."""

    def __init__(self, read_cycle, pc):
        self.R = read_cycle
        self.pc = pc
        self.alu = None
        self.rf = [(0, 0, 0, 0)] * 5
        self.xbar = {}
        self.agu = [(0, 0)] * 10
        self.restart = False
        self.step = False
        self.stop = False
        self.operand_a = [None] * 5
        self.product = [None] * 5


class Tile:
    def __init__(self, table_depth=16):
        if not 4 <= table_depth <= 16:
            raise ValueError("table depth %d" % table_depth)
        self.depth = table_depth
        self.program = [None] * 256
        self.tables = {kind: [[None] * slices for _ in range(16)] for kind, slices in TABLE_SLICES.items()}
        self.agu_config = [[None, None] for _ in range(10)]
        self.memory = [[None] * 256 for _ in range(10)]
        self.read_data = [None] * 10
        self.rfa = [[None] * 4 for _ in range(5)]
        self.rfb = [[None] * 4 for _ in range(5)]
        self.P = [None] * 5
        self.S = [None] * 5
        self.RES = [None] * 5
        self.offset = [None] * 10
        self.stride = [None] * 10
        self.length = [None] * 10
        self.collisions = 0
        self.index_error = False
        self.config_refused = False
        self.done = False
        self.fetching = False
        self.waiting = False
        self.pc = 0
        self.counter = [0, 0]
        self.reload = [None, None]
        self.repeat_left = None
        self.pipeline = []
        self.cycle = 0
        self.lane_in = [deque(), deque()]
        self.lane_out = [[], []]
        self.lane_out_cycles = [[], []]
        self.saturations = []
        self.collision_log = []
        self.issue_log = None

    # Configuration port

    def running(self):
        return self.fetching or bool(self.pipeline)

    def ring_write(self, address, data):
        """Perform one ring WRITE; returns 'DONE' or 'REFUSED'."""
        if address == ADDR_CONTROL:
            if data >> 8 & 1 and not data >> 9 & 1 and self.running():
                self.config_refused = True
                return "REFUSED"
            if data >> 9 & 1:
                self.fetching = False
                self.pipeline = []
                self.repeat_left = None
                self.waiting = False
            if data >> 10 & 1:
                self.collisions = 0
                self.index_error = False
                self.config_refused = False
            if data >> 8 & 1:
                if self.running():
                    self.config_refused = True
                    return "REFUSED"
                self.start(data & 0xFF)
            return "DONE"
        target = self.decode_address(address)
        if target is None:
            return "REFUSED"
        if self.running():
            self.config_refused = True
            return "REFUSED"
        kind, index, part = target
        if kind == "program":
            self.program[index] = data & ((1 << 34) - 1)
        elif kind == "agu_config":
            self.agu_config[index][part] = data & MASK32
        else:
            self.tables[kind][index][part] = data & MASK32
        return "DONE"

    def decode_address(self, address):
        if 0 <= address < 0x100:
            return ("program", address, 0)
        for kind, base in TABLE_BASE.items():
            if base <= address < base + 0x80:
                entry, part = (address - base) // 8, (address - base) % 8
                if entry < self.depth and part < TABLE_SLICES[kind]:
                    return (kind, entry, part)
                return None
        if ADDR_AGU_CONFIG <= address < ADDR_AGU_CONFIG + 20:
            return ("agu_config", (address - ADDR_AGU_CONFIG) // 2, address % 2)
        return None

    def ring_read(self, address):
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_COLLISIONS:
            return self.collisions
        if address == ADDR_PARAMETERS:
            return self.depth
        raise ModelError("address %04x is not readable" % address)

    def status(self):
        word = int(self.running())
        word |= int(self.done) << 2
        word |= int(self.collisions != 0) << 3
        word |= int(self.index_error) << 4
        word |= int(self.config_refused) << 5
        word |= int(self.waiting) << 6
        word |= (self.pc & 0xFF) << 8
        return word

    def start(self, address):
        for agu in range(10):
            self.restart_agu(agu)
        self.counter = [0, 0]
        self.reload = [0, 0]
        self.done = False
        self.pc = address
        self.fetching = True
        self.repeat_left = None
        self.cycle = 0

    # Address generators

    def restart_agu(self, agu):
        word0 = self.agu_config[agu][0]
        if word0 is None:
            self.offset[agu] = self.stride[agu] = self.length[agu] = None
            return
        self.offset[agu] = 0
        self.stride[agu] = (word0 >> 8) & 0xFF
        self.length[agu] = ((word0 >> 16) & 0xFF) or 256

    def step_agu(self, agu):
        word1 = self.agu_config[agu][1]
        if word1 is None or self.stride[agu] is None:
            return
        self.stride[agu] = (self.stride[agu] + (word1 & 0xFF)) & 0xFF
        if word1 >> 8 & 1:
            self.length[agu] = min(2 * self.length[agu], 256)

    def agu_access(self, agu, mode):
        if self.offset[agu] is None:
            raise ModelError("AGU%d used without configuration" % agu)
        base = self.agu_config[agu][0] & 0xFF
        offset = self.offset[agu]
        if mode == 2:
            address = (base + reverse8(offset)) & 0xFF
        else:
            address = (base + offset) & 0xFF
        if mode == 0:
            self.offset[agu] = (offset + self.stride[agu]) & 0xFF
        elif mode in (1, 2):
            t = offset + self.stride[agu]
            if t >= self.length[agu]:
                t -= self.length[agu]
            self.offset[agu] = t & 0xFF
        return address

    # Sequencer

    def lookup(self, kind, index):
        if index >= self.depth:
            self.index_error = True
            return None
        words = self.tables[kind][index]
        if any(word is None for word in words):
            raise ModelError("%s entry %d used before it was written" % (kind, index))
        return words

    def issue(self, cycle, pc, word, restart=False, step=False, stop=False):
        record = Issued(cycle + 4, pc)
        alu = self.lookup("alu", word & 15)
        rf = self.lookup("rf", (word >> 4) & 15)
        xbar = self.lookup("xbar", (word >> 8) & 15)
        agu = self.lookup("agu", (word >> 12) & 15)
        if alu is not None:
            record.alu = [decode_alu(w) for w in alu]
        if rf is not None:
            record.rf = [decode_rf(w) for w in rf]
        if xbar is not None:
            record.xbar = decode_xbar(xbar)
        if agu is not None:
            record.agu = decode_agu(agu)
        record.restart = restart
        record.step = step
        record.stop = stop
        self.pipeline.append(record)
        if self.issue_log is not None:
            self.issue_log.append((cycle, pc))

    def fetch(self, cycle):
        self.waiting = False
        if not self.fetching:
            return
        pc = self.pc
        word = self.program[pc]
        if word is None:
            raise ModelError("program word %d fetched before it was written" % pc)
        op = (word >> 30) & 15
        value = (word >> 16) & 0xFF
        counter = (word >> 29) & 1
        step = (word >> 28) & 1
        name = OP_NAMES.get(op, "NEXT")
        if name == "NEXT":
            self.issue(cycle, pc, word)
            self.pc = (pc + 1) & 0xFF
        elif name == "JUMP":
            self.issue(cycle, pc, word)
            self.pc = value
        elif name == "LOOP":
            if self.counter[counter] is None:
                raise ModelError("loop counter %d unknown" % counter)
            if self.counter[counter] != 0:
                self.counter[counter] -= 1
                self.issue(cycle, pc, word)
                self.pc = value
            else:
                self.counter[counter] = self.reload[counter]
                self.issue(cycle, pc, word, step=bool(step))
                self.pc = (pc + 1) & 0xFF
        elif name == "SETCNT":
            self.counter[counter] = value
            self.reload[counter] = value
            self.issue(cycle, pc, word)
            self.pc = (pc + 1) & 0xFF
        elif name == "WAIT":
            if value & 31 and not self.wait_met(cycle, value):
                self.waiting = True
                return
            self.issue(cycle, pc, word)
            self.pc = (pc + 1) & 0xFF
        elif name == "REPEAT":
            if self.repeat_left is None:
                self.repeat_left = value
            self.issue(cycle, pc, word)
            if self.repeat_left == 0:
                self.repeat_left = None
                self.pc = (pc + 1) & 0xFF
            else:
                self.repeat_left -= 1
        elif name == "RESTART":
            self.issue(cycle, pc, word, restart=True)
            self.pc = (pc + 1) & 0xFF
        elif name == "STOP":
            self.issue(cycle, pc, word, stop=True)
            self.fetching = False

    def wait_met(self, cycle, value):
        # Every condition also waits until no instruction is ahead of WB, so the arrival
        # of a lane word never moves the WAIT's accesses against earlier writes. An
        # instruction that is in WB in this cycle no longer holds it. Output lanes
        # always have room here.
        if any(r.R + 6 > cycle for r in self.pipeline):
            return False
        return all(self.lane_in[lane] for lane in (0, 1) if value >> lane & 1)

    # Datapath

    def step_cycle(self):
        c = self.cycle
        self.fetch(c)
        stage = {r.R: r for r in self.pipeline}
        ag = stage.get(c + 1)
        rd = stage.get(c)
        ex1 = stage.get(c - 1)
        ex3 = stage.get(c - 3)
        ex4 = stage.get(c - 4)
        ex5 = stage.get(c - 5)
        wb = stage.get(c - 6)

        # Pop lane inputs once per cycle
        lane_word = [None, None]
        wanted = set()
        if rd is not None:
            for destination, code in rd.xbar.items():
                if destination.startswith("RF") and code in (16, 17):
                    wanted.add(code - 16)
        if wb is not None:
            for destination, code in wb.xbar.items():
                if not destination.startswith("RF") and code in (16, 17):
                    wanted.add(code - 16)
        for lane in sorted(wanted):
            if not self.lane_in[lane]:
                raise ModelError("lane_in%d empty at cycle %d" % (lane, c))
            lane_word[lane] = self.lane_in[lane].popleft()

        def source(code):
            if 1 <= code <= 10:
                return self.read_data[code - 1]
            if 11 <= code <= 15:
                return self.RES[code - 11]
            if code in (16, 17):
                return lane_word[code - 16]
            return 0

        # RD: register file writes at the end of R
        rf_writes = []
        if rd is not None:
            for k in range(5):
                a_write, b_write, _, _ = rd.rf[k]
                code = rd.xbar.get("RFA%d" % k, 0)
                if 1 <= code <= 17:
                    rf_writes.append((self.rfa[k], a_write, source(code)))
                code = rd.xbar.get("RFB%d" % k, 0)
                if 1 <= code <= 17:
                    rf_writes.append((self.rfb[k], b_write, source(code)))

        # EX1: register file reads and multiplier inputs
        if ex1 is not None and ex1.alu is not None:
            for k in range(5):
                _, _, a_read, b_read = ex1.rf[k]
                a = self.rfa[k][a_read]
                b = self.rfb[k][b_read]
                ex1.operand_a[k] = a
                fields = ex1.alu[k]
                x = 0 if fields["mul_x"] >= 5 else (None if a is None else multiplier_input(fields["mul_x"], a))
                y = 0 if fields["mul_y"] >= 5 else (None if b is None else multiplier_input(fields["mul_y"], b))
                ex1.product[k] = None if x is None or y is None else x * y

        # EX3: product register
        p_next = list(self.P)
        if ex3 is not None and ex3.alu is not None:
            p_next = list(ex3.product)

        # EX4: accumulator
        s_next = list(self.S)
        if ex4 is not None and ex4.alu is not None:
            for k in range(5):
                fields = ex4.alu[k]
                if not fields["add_en"]:
                    continue
                term = 0
                if not fields["p_zero"]:
                    term = self.P[k]
                    if term is not None and fields["p_neg"]:
                        term = -term
                addend = self.addend(ex4, k, fields)
                if term is None or addend is None:
                    s_next[k] = None
                else:
                    if fields["addend_neg"]:
                        addend = -addend
                    s_next[k] = signed(term + addend, 40)

        # EX5: narrowing and packing
        res_next = list(self.RES)
        if ex5 is not None and ex5.alu is not None:
            narrowed = [self.narrow(k, ex5.alu[k]["shift"]) for k in range(5)]
            for k in range(5):
                fields = ex5.alu[k]
                if fields["pack"] == 0:
                    continue
                west = self.west(ex5, k)
                link_n = (0, False) if west is None else narrowed[west]
                link_word = 0 if west is None else self.RES[west]
                res_next[k] = self.pack(fields["pack"], narrowed[k], link_n, ex5.operand_a[k], link_word, k, ex5)

        # WB: write data and lane outputs
        write_data = {}
        pushes = []
        if wb is not None:
            for m in range(10):
                if wb.agu[m][0] == 2:
                    write_data[m] = source(wb.xbar.get("W%d" % m, 0))
            for lane in range(2):
                code = wb.xbar.get("OUT%d" % lane, 0)
                if 1 <= code <= 17:
                    pushes.append((lane, source(code), wb))

        # AG and memories at the edge that ends this cycle
        if ag is not None and ag.restart:
            for agu in range(10):
                self.restart_agu(agu)
        read_next = list(self.read_data)
        for m in range(10):
            reading = ag is not None and ag.agu[m][0] == 1
            if m in write_data:
                address = self.agu_access(m, wb.agu[m][1])
                old = self.memory[m][address]
                self.memory[m][address] = write_data[m]
                if reading:
                    read_next[m] = old
                    self.collisions |= 1 << m
                    self.collision_log.append((c, m, address, wb.pc, ag.pc))
            elif reading:
                address = self.agu_access(m, ag.agu[m][1])
                read_next[m] = self.memory[m][address]
        if ag is not None and ag.step:
            for agu in range(10):
                self.step_agu(agu)

        # Commit the edge
        for registers, entry, value in rf_writes:
            registers[entry] = value
        self.read_data = read_next
        self.P = p_next
        self.S = s_next
        self.RES = res_next
        for lane, value, record in pushes:
            if value is None:
                raise ModelError("unknown word pushed to lane_out%d at cycle %d (pc %d)" % (lane, c, record.pc))
            self.lane_out[lane].append(value)
            self.lane_out_cycles[lane].append(c)
        if wb is not None:
            self.pipeline.remove(wb)
            if wb.stop:
                self.done = True
        self.cycle += 1

    def west(self, record, k):
        j = k - 1
        while j >= 0 and record.alu[j]["pass"]:
            j -= 1
        return j if j >= 0 else None

    def addend(self, record, k, fields):
        code = fields["addend"]
        if code == 0:
            return 0
        if code == 1:
            return self.S[k]
        if code == 2:
            west = self.west(record, k)
            return 0 if west is None else self.P[west]
        a = record.operand_a[k]
        if a is None:
            return None
        i, q = split(a)
        return (q if fields["lane_q"] else i) << 15

    def narrow(self, k, shift):
        """Return the narrowed value of ALU k and whether it saturated."""
        s = self.S[k]
        if s is None:
            return (None, False)
        rounding = 1 << (shift - 1) if shift else 0
        value = (s + rounding) >> shift
        return (sat16(value), value != sat16(value))

    def pack(self, code, own, link, a, w, k, record):
        if code in (1, 2, 7):
            n, n_saturated = own
            link_n, link_saturated = link
            if n_saturated or (code != 7 and link_saturated):
                self.saturations.append((self.cycle, record.pc, k, "narrow"))
            if n is None or (code != 7 and link_n is None):
                return None
            if code == 1:
                return join(n, link_n)
            if code == 2:
                return join(link_n, n)
            return join(n, 0)
        if a is None or w is None:
            return None
        ai, aq = split(a)
        wi, wq = split(w)
        if code == 3:
            lanes = (ai + wi, aq + wq)
        elif code == 4:
            lanes = (ai - wi, aq - wq)
        elif code == 5:
            lanes = (((ai + 1) >> 1) + wi, ((aq + 1) >> 1) + wq)
        else:
            lanes = (((ai + 1) >> 1) - wi, ((aq + 1) >> 1) - wq)
        for value in lanes:
            if value != sat16(value):
                kind = "pack" if code in (3, 4) else "halve_overflow"
                self.saturations.append((self.cycle, record.pc, k, kind))
        return join(sat16(lanes[0]), sat16(lanes[1]))

    # Runs

    def run(self, max_cycles=1_000_000):
        while self.running():
            if self.cycle >= max_cycles:
                raise ModelError("no done after %d cycles" % max_cycles)
            self.step_cycle()
        return self.cycle


def apply_image(tile, writes, lane_in0=(), lane_in1=(), max_cycles=1_000_000):
    """Replay ring writes; every start runs the tile to done."""
    tile.lane_in[0].extend(lane_in0)
    tile.lane_in[1].extend(lane_in1)
    runs = []
    for address, data in writes:
        answer = tile.ring_write(address, data)
        if answer != "DONE":
            raise ModelError("ring write %04x refused" % address)
        if address == ADDR_CONTROL and data >> 8 & 1:
            cycles = tile.run(max_cycles)
            runs.append({
                "cycles": cycles,
                "status": tile.status() & 0xFF,
                "collisions": tile.collisions,
                "outputs": (len(tile.lane_out[0]), len(tile.lane_out[1])),
            })
    return runs
