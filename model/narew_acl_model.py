from collections import namedtuple

# GEOMETRY
WAYS = 4
ENTRIES = 256
PORTS = 16
CLASSES = 16
SELECTS = 10
POLYNOMIALS = (0x1D, 0x2B, 0x4D, 0x87)

STAGE1 = 0
STAGE2 = 1

# RULE WORD FIELDS, INDEXED BY STAGE
KEY_BITS = (104, 92)
RESULT_BITS = (12, 24)
PROFILE_LSB = (104, 92)
PRIORITY_LSB = (108, 96)
RESULT_LSB = (114, 102)
VALID_BIT = 126
PARITY_BIT = 127
WORD_MASK = (1 << 128) - 1

# COUNTER WORD
PACKET_BITS = 25
BYTE_BITS = 32
PACKET_MAX = (1 << PACKET_BITS) - 1
BYTE_MAX = (1 << BYTE_BITS) - 1
CHECK_POSITIONS = (1, 2, 4, 8, 16, 32)
DATA_POSITIONS = tuple(p for p in range(3, 64) if p & (p - 1))

# REGISTER ADDRESSES
ID = 0x0000
STATUS = 0x0004
IRQ_STAT = 0x0008
IRQ_EN = 0x000C
S1_LOG = 0x0010
S2_LOG = 0x0014
CNT_LOG = 0x0018
DATA = 0x0020
CMD = 0x0030
RDATA = 0x0040
CNT_PKT = 0x0050
CNT_BYTE = 0x0054
HMASK1 = 0x0100
HMASK2 = 0x0140
PMASK1 = 0x0200
PMASK2 = 0x0300
DEFLABEL = 0x0400
DEFACTION = 0x0440
SEL = 0x0500

HMASK_BASE = (HMASK1, HMASK2)
PMASK_BASE = (PMASK1, PMASK2)
VERSION = 1

# IRQ_STAT BITS
IRQ_S1_PARITY = 0
IRQ_S2_PARITY = 1
IRQ_CNT_SINGLE = 2
IRQ_CNT_DOUBLE = 3

# COMMAND OPERATIONS
OP_RULE_WRITE = 0
OP_RULE_RAW = 1
OP_RULE_READ = 2
OP_COUNTER_READ = 3
OP_COUNTER_CLEAR = 4
OP_COUNTER_RAW = 5

Rule = namedtuple("Rule", "key profile priority result valid", defaults=(1,))
Verdict = namedtuple("Verdict", "action label tag")
Lookup = namedtuple("Lookup", "verdict s1_way s1_address s2_way s2_address key2 class_index")


def key_mask(stage):
    return (1 << KEY_BITS[stage]) - 1


# CRC-8
def _crc_table(polynomial):
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = ((crc << 1) ^ polynomial if crc & 0x80 else crc << 1) & 0xFF
        table.append(crc)
    return table


CRC_TABLES = tuple(_crc_table(p) for p in POLYNOMIALS)


def crc8(value, width, way):
    # A zero register stays zero on leading zero bits, so the key is padded
    # to whole bytes at its top and run through the byte table.
    table = CRC_TABLES[way]
    crc = 0
    for shift in range((width + 7) // 8 * 8 - 8, -8, -8):
        crc = table[crc ^ ((value >> shift) & 0xFF)]
    return crc


def way_address(stage, way, key, hash_mask):
    return crc8(key & hash_mask, KEY_BITS[stage], way)


# RULE WORD
def word_parity(word):
    return bin(word & WORD_MASK).count("1") & 1


def pack_rule(stage, rule, parity=None):
    word = rule.key & key_mask(stage)
    word |= (rule.profile & 0xF) << PROFILE_LSB[stage]
    word |= (rule.priority & 0x3F) << PRIORITY_LSB[stage]
    word |= (rule.result & ((1 << RESULT_BITS[stage]) - 1)) << RESULT_LSB[stage]
    word |= (rule.valid & 1) << VALID_BIT
    if parity is None:
        parity = word_parity(word)
    return word | (parity << PARITY_BIT)


def unpack_rule(stage, word):
    return Rule(
        key=word & key_mask(stage),
        profile=(word >> PROFILE_LSB[stage]) & 0xF,
        priority=(word >> PRIORITY_LSB[stage]) & 0x3F,
        result=(word >> RESULT_LSB[stage]) & ((1 << RESULT_BITS[stage]) - 1),
        valid=(word >> VALID_BIT) & 1,
    )


# COUNTER WORD SEC-DED
def secded_encode(data):
    word = 0
    for index, position in enumerate(DATA_POSITIONS):
        word |= ((data >> index) & 1) << position
    for check in CHECK_POSITIONS:
        parity = 0
        for position in range(3, 64):
            if position & check:
                parity ^= (word >> position) & 1
        word |= parity << check
    return word | (bin(word).count("1") & 1)


def secded_syndrome(word):
    syndrome = 0
    for position in range(1, 64):
        if (word >> position) & 1:
            syndrome ^= position
    return syndrome


def secded_decode(word):
    """Return (data, status, position) with status 'clean', 'single' or 'double'."""
    syndrome = secded_syndrome(word)
    odd = bin(word).count("1") & 1
    if odd:
        word ^= 1 << syndrome
        status = "single"
    elif syndrome:
        return 0, "double", None
    else:
        status = "clean"
    data = 0
    for index, position in enumerate(DATA_POSITIONS):
        data |= ((word >> position) & 1) << index
    return data, status, syndrome if odd else None


def counter_data(packets, octets):
    return (packets & PACKET_MAX) | ((octets & BYTE_MAX) << PACKET_BITS)


def counter_counts(data):
    return data & PACKET_MAX, (data >> PACKET_BITS) & BYTE_MAX


def counter_word(packets, octets):
    return secded_encode(counter_data(packets, octets))


# HEADER FIELDS
def meta_byte(meta, number):
    return (meta >> (8 * number)) & 0xFF


def stage1_key(meta):
    return meta & key_mask(STAGE1)


def egress_port(meta):
    return (meta >> 128) & 0xF


def label_class(label):
    return (label >> 8) & 0xF


def stage2_key(label, meta, selects):
    key = (label & 0xFFF) << 80
    for slot, number in enumerate(selects):
        key |= meta_byte(meta, number) << (8 * slot)
    return key


# BLOCK MODEL
class NarewAcl:
    def __init__(self, profiles=8):
        if not 4 <= profiles <= 12:
            raise ValueError("PROFILES must lie in 4 to 12")
        self.profiles = profiles
        self.core_reset()

    def core_reset(self):
        self.hash_mask = [[key_mask(s)] * WAYS for s in (STAGE1, STAGE2)]
        self.profile_mask = [[key_mask(s)] * self.profiles for s in (STAGE1, STAGE2)]
        self.default_label = [0] * PORTS
        self.default_action = [0] * CLASSES
        self.selects = [[0] * SELECTS for _ in range(CLASSES)]
        self.irq_stat = 0
        self.irq_en = 0
        self.log = {S1_LOG: 0, S2_LOG: 0, CNT_LOG: 0}
        self.data = [0] * 4
        self.rdata = [0] * 4
        self.held_packets = 0
        self.held_bytes = 0
        self.tables = [[[0] * ENTRIES for _ in range(WAYS)] for _ in (STAGE1, STAGE2)]
        self.counters = [[0] * ENTRIES for _ in range(WAYS)]

    @property
    def irq(self):
        return (self.irq_stat & self.irq_en) != 0

    # ERROR LOGGING
    def _rule_error(self, stage, way, address):
        bit = IRQ_S1_PARITY if stage == STAGE1 else IRQ_S2_PARITY
        if not (self.irq_stat >> bit) & 1:
            self.log[S1_LOG if stage == STAGE1 else S2_LOG] = address | (way << 8)
        self.irq_stat |= 1 << bit

    def _counter_error(self, bank, address, double):
        # CNT_LOG keeps the first counter error of either kind, so it is loaded
        # only while both counter bits of IRQ_STAT are clear.
        counter_bits = (1 << IRQ_CNT_SINGLE) | (1 << IRQ_CNT_DOUBLE)
        if not self.irq_stat & counter_bits:
            self.log[CNT_LOG] = address | (bank << 8) | (int(double) << 16)
        self.irq_stat |= 1 << (IRQ_CNT_DOUBLE if double else IRQ_CNT_SINGLE)

    # MATCH STAGE
    def read_ways(self, stage, key):
        for way in range(WAYS):
            address = way_address(stage, way, key, self.hash_mask[stage][way])
            yield way, address, self.tables[stage][way][address]

    def hits(self, stage, key):
        """Every (way, address, rule) of the four words read that hits the key."""
        found = []
        for way, address, word in self.read_ways(stage, key):
            if word_parity(word):
                continue
            rule = unpack_rule(stage, word)
            if not rule.valid or rule.profile >= self.profiles:
                continue
            if (key ^ rule.key) & self.profile_mask[stage][rule.profile]:
                continue
            found.append((way, address, rule))
        return found

    def match(self, stage, key, record=True):
        """Return (way, address, rule) of the winner or None."""
        if record:
            for way, address, word in self.read_ways(stage, key):
                if word_parity(word):
                    self._rule_error(stage, way, address)
        best = None
        for hit in self.hits(stage, key):
            if best is None or hit[2].priority > best[2].priority:
                best = hit
        return best

    # COUNTERS
    def _counter_decode(self, bank, address, word):
        data, status, _ = secded_decode(word)
        if status != "clean":
            self._counter_error(bank, address, status == "double")
        return counter_counts(data)

    def _counter_read(self, bank, address):
        return self._counter_decode(bank, address, self.counters[bank][address])

    def count_hit(self, bank, address, length):
        packets, octets = self._counter_read(bank, address)
        packets = min(packets + 1, PACKET_MAX)
        octets = min(octets + length, BYTE_MAX)
        self.counters[bank][address] = counter_word(packets, octets)

    def counter_command(self, op, bank, address, raw=0):
        if op == OP_COUNTER_RAW:
            raw &= (1 << 64) - 1
            self._counter_decode(bank, address, raw)
            self.counters[bank][address] = raw
            return
        packets, octets = self._counter_read(bank, address)
        self.held_packets = packets
        self.held_bytes = octets
        if op == OP_COUNTER_CLEAR:
            packets = octets = 0
        self.counters[bank][address] = counter_word(packets, octets)

    def counter_value(self, bank, address):
        """Counts that a counter read would return, without side effects."""
        data, _, _ = secded_decode(self.counters[bank][address])
        return counter_counts(data)

    # LOOKUP
    def resolve(self, meta, record=False):
        first = self.match(STAGE1, stage1_key(meta), record)
        label = first[2].result if first else self.default_label[egress_port(meta)]
        class_index = label_class(label)
        key2 = stage2_key(label, meta, self.selects[class_index])
        second = self.match(STAGE2, key2, record)
        action = second[2].result if second else self.default_action[class_index]
        return first, second, label, action, key2, class_index

    def lookup(self, meta, length, tag):
        first, second, label, action, key2, class_index = self.resolve(meta, record=True)
        if second:
            self.count_hit(second[0], second[1], length)
        return Lookup(
            verdict=Verdict(action, label, tag & 0xFF),
            s1_way=first[0] if first else None,
            s1_address=first[1] if first else None,
            s2_way=second[0] if second else None,
            s2_address=second[1] if second else None,
            key2=key2,
            class_index=class_index,
        )

    # COMMANDS
    def command(self, value):
        address = value & 0xFF
        way = (value >> 8) & 3
        stage = (value >> 10) & 1
        op = (value >> 12) & 7
        data = sum(word << (32 * i) for i, word in enumerate(self.data))
        if op == OP_RULE_WRITE:
            word = data & ~(1 << PARITY_BIT)
            self.tables[stage][way][address] = word | (word_parity(word) << PARITY_BIT)
        elif op == OP_RULE_RAW:
            self.tables[stage][way][address] = data
        elif op == OP_RULE_READ:
            word = self.tables[stage][way][address]
            self.rdata = [(word >> (32 * i)) & 0xFFFFFFFF for i in range(4)]
        elif op in (OP_COUNTER_READ, OP_COUNTER_CLEAR, OP_COUNTER_RAW):
            self.counter_command(op, way, address, data)

    # REGISTER PORT
    def _mask_word(self, width, index):
        bits = min(max(width - 32 * index, 0), 32)
        return (1 << bits) - 1

    def _decode(self, address):
        """Return (kind, indices, writable mask) of a mapped register, else None."""
        address &= 0xFFFC
        fixed = {
            ID: ("id", (), 0),
            STATUS: ("status", (), 0),
            IRQ_STAT: ("irq_stat", (), 0xF),
            IRQ_EN: ("irq_en", (), 0xF),
            S1_LOG: ("log", (S1_LOG,), 0),
            S2_LOG: ("log", (S2_LOG,), 0),
            CNT_LOG: ("log", (CNT_LOG,), 0),
            CMD: ("cmd", (), 0xFFFFFFFF),
            CNT_PKT: ("cnt_pkt", (), 0),
            CNT_BYTE: ("cnt_byte", (), 0),
        }
        if address in fixed:
            return fixed[address]
        if DATA <= address < DATA + 16:
            return ("data", ((address - DATA) // 4,), 0xFFFFFFFF)
        if RDATA <= address < RDATA + 16:
            return ("rdata", ((address - RDATA) // 4,), 0)
        for stage in (STAGE1, STAGE2):
            base = HMASK_BASE[stage]
            if base <= address < base + 16 * WAYS:
                way, index = divmod((address - base) // 4, 4)
                return ("hmask", (stage, way, index), self._mask_word(KEY_BITS[stage], index))
            base = PMASK_BASE[stage]
            if base <= address < base + 16 * self.profiles:
                profile, index = divmod((address - base) // 4, 4)
                return ("pmask", (stage, profile, index), self._mask_word(KEY_BITS[stage], index))
        if DEFLABEL <= address < DEFLABEL + 4 * PORTS:
            return ("deflabel", ((address - DEFLABEL) // 4,), 0xFFF)
        if DEFACTION <= address < DEFACTION + 4 * CLASSES:
            return ("defaction", ((address - DEFACTION) // 4,), 0xFFFFFF)
        if SEL <= address < SEL + 8 * CLASSES:
            class_index, half = divmod((address - SEL) // 4, 2)
            return ("sel", (class_index, half), 0x3FFFFFFF if half == 0 else 0xFFFFF)
        return None

    @staticmethod
    def _field(value, index):
        return (value >> (32 * index)) & 0xFFFFFFFF

    def reg_read(self, address):
        decoded = self._decode(address)
        if decoded is None:
            return 0
        kind, indices, _ = decoded
        if kind == "id":
            return 0x41430000 | (VERSION << 8) | self.profiles
        if kind == "status":
            return 1
        if kind == "irq_stat":
            return self.irq_stat
        if kind == "irq_en":
            return self.irq_en
        if kind == "log":
            return self.log[indices[0]]
        if kind == "cmd":
            return 0
        if kind == "cnt_pkt":
            return self.held_packets
        if kind == "cnt_byte":
            return self.held_bytes
        if kind == "data":
            return self.data[indices[0]]
        if kind == "rdata":
            return self.rdata[indices[0]]
        if kind == "hmask":
            stage, way, index = indices
            return self._field(self.hash_mask[stage][way], index)
        if kind == "pmask":
            stage, profile, index = indices
            return self._field(self.profile_mask[stage][profile], index)
        if kind == "deflabel":
            return self.default_label[indices[0]]
        if kind == "defaction":
            return self.default_action[indices[0]]
        class_index, half = indices
        fields = self.selects[class_index][:6] if half == 0 else self.selects[class_index][6:]
        return sum(number << (5 * i) for i, number in enumerate(fields))

    def reg_write(self, address, value):
        decoded = self._decode(address)
        if decoded is None:
            return
        kind, indices, writable = decoded
        value &= writable
        if kind == "irq_stat":
            self.irq_stat &= ~value
        elif kind == "irq_en":
            self.irq_en = value
        elif kind == "cmd":
            self.command(value)
        elif kind == "data":
            self.data[indices[0]] = value
        elif kind in ("hmask", "pmask"):
            stage, row, index = indices
            table = self.hash_mask if kind == "hmask" else self.profile_mask
            old = table[stage][row] & ~(0xFFFFFFFF << (32 * index))
            table[stage][row] = old | (value << (32 * index))
        elif kind == "deflabel":
            self.default_label[indices[0]] = value
        elif kind == "defaction":
            self.default_action[indices[0]] = value
        elif kind == "sel":
            class_index, half = indices
            count = 6 if half == 0 else 4
            first = 0 if half == 0 else 6
            for i in range(count):
                self.selects[class_index][first + i] = (value >> (5 * i)) & 0x1F
