from dataclasses import dataclass, field

# OPCODES
WRITE, TRIM, RELOCATE, READ_ENTRY, READ_COUNT, READ_BUCKET, CONFIG_READ, CONFIG_WRITE = range(8)
MAP_FILL_KIND = 8
WRITEBACK_KIND = 9

# RESPONSE STATUS
DONE, COMPARE_FAILED, PARITY_ERROR, REJECTED = range(4)

# INBOUND SEGMENT TYPES
SI_MAP_FILL, SI_WRITEBACK_REQUEST, SI_LINE_RESERVE, SI_LINE_FILL, SI_LINE_FLUSH, SI_COUNT_LOAD = range(1, 7)

# OUTBOUND SEGMENT TYPES
(SO_MISS_LOG, SO_LINE_WRITEBACK, SO_ENTRY_WRITEBACK, SO_FREE_SUPERBLOCK, SO_MAP_FILL_DONE, SO_COUNT_LOAD_DONE,
 SO_RESERVE_ACK, SO_LINE_FILL_DONE, SO_LINE_FILL_REFUSED, SO_FLUSH_DONE) = range(1, 11)

# CONFIGURATION
REG_IDENTITY, REG_BUCKET_SHIFT, REG_BUCKET_POPULATION = range(3)
IDENTITY_PREFIX = 0x4C325010
RESET_SHIFT = 17

# BANK COUNTS
# NUM_BANKS is 8 in l2p and 4 in l2p_b4. The caller gives it, from the bench's trace.
BANK_COUNTS = (4, 8)
BANK_ENTRIES = 512

UNMAPPED = 0xFFFFFFFF
SUPERBLOCKS = 1024
MASK32 = 0xFFFFFFFF


# ENTRIES AND ADDRESSES
def parity(address):
    low = bin(address & 0xFFFF).count("1") & 1
    high = bin(address >> 16).count("1") & 1
    return (high << 1) | low


def entry_of(address):
    return (parity(address) << 32) | address


def parity_good(entry):
    return (entry >> 32) == parity(entry & MASK32)


def superblock_of(address):
    return address >> 22


def bank_bits(banks):
    return banks.bit_length() - 1


def bitmap_bank_of(address, banks):
    return address & (banks - 1)


def line_of(address):
    return address & ~0x1F8 & MASK32


def line_index_of(address, banks):
    """The address bits between the bank and bit 3 go on top of bits 9 and up, so a line keeps its 64 units."""
    low_bits = 4 + bank_bits(banks)
    return (((address & 7) >> bank_bits(banks)) << low_bits) | ((address >> 9) & ((1 << low_bits) - 1))


def identity(banks):
    return IDENTITY_PREFIX | banks


def bit_of(address):
    return (address >> 3) & 0x3F


def bucket_of(count, shift):
    return min(count >> shift, 31)


# REQUESTS
@dataclass(frozen=True)
class Request:
    """A request as it enters the block; source 0 host, 1 relocation, 2 seg_in."""
    source: int
    kind: int
    slot: int
    old: int = 0
    new: int = 0
    fill: int = 0
    ident: int = 0
    serial: int = -1
    lane_seq: int = -1


def decode_request(source, word, serial=-1, lane_seq=-1):
    return Request(source=source, kind=word >> 92, slot=(word >> 74) & 0xFFF, old=(word >> 32) & MASK32,
                   new=word & MASK32, ident=(word >> 86) & 0x3F, serial=serial, lane_seq=lane_seq), (word >> 64) & 0x3FF


def classify(source, word, banks):
    """Returns map, drain or reject for a lane request."""
    opcode = word >> 92
    flags = (word >> 64) & 0x3FF
    register = (word >> 32) & 0xFF
    if opcode >= 8 or flags != 0 or (source == 1 and opcode >= READ_ENTRY):
        return "reject"
    if opcode <= READ_ENTRY:
        return "map" if (word >> 83) & 7 < banks else "reject"
    if opcode == CONFIG_READ and register > REG_BUCKET_POPULATION:
        return "reject"
    if opcode == CONFIG_WRITE and register != REG_BUCKET_SHIFT:
        return "reject"
    return "drain"


def apply_map(request, value):
    """One map request on one entry value: returns the next value and the answer (status, data)."""
    if request.kind == MAP_FILL_KIND:
        return request.fill, (DONE, 0)
    if request.kind == WRITEBACK_KIND:
        return value, (DONE, value)
    if not parity_good(value):
        return value, (PARITY_ERROR, 0)
    current = value & MASK32
    if request.kind == WRITE:
        return entry_of(request.new), (DONE, current)
    if request.kind == TRIM:
        return entry_of(UNMAPPED), (DONE, current)
    if request.kind == RELOCATE:
        if current == request.old:
            return entry_of(request.new), (DONE, current)
        return value, (COMPARE_FAILED, current)
    return value, (DONE, current)


def is_commit(request, answer):
    return request.source != 2 and answer[0] == DONE and request.kind in (WRITE, TRIM, RELOCATE)


def committed_address(request):
    return UNMAPPED if request.kind == TRIM else request.new


def commit_operations(previous, new):
    """The operations of a commit in their order: clear, set, decrement, increment."""
    operations = []
    if previous != UNMAPPED:
        operations.append(("clear", previous))
    if new != UNMAPPED:
        operations.append(("set", new))
    same = previous != UNMAPPED and new != UNMAPPED and superblock_of(previous) == superblock_of(new)
    if not same:
        if previous != UNMAPPED:
            operations.append(("decrement", superblock_of(previous)))
        if new != UNMAPPED:
            operations.append(("increment", superblock_of(new)))
    return operations


# BITMAP BANK
@dataclass
class Line:
    line: int
    bits: int
    dirty: bool = False


@dataclass
class BitmapBank:
    bank_count: int
    lines: dict = field(default_factory=dict)
    reservation: int = None

    def index(self, address):
        return line_index_of(address, self.bank_count)

    def cached(self, line):
        present = self.lines.get(self.index(line))
        return present is not None and present.line == line

    def operate(self, unit, set_bit):
        """Sets or clears the unit's bit; returns the outbound packets (a miss record or none)."""
        line = line_of(unit)
        if self.cached(line):
            entry = self.lines[self.index(line)]
            if set_bit:
                entry.bits |= 1 << bit_of(unit)
            else:
                entry.bits &= ~(1 << bit_of(unit))
            entry.dirty = True
            return []
        if self.reservation == line:
            self.reservation = None
        return [("record", unit, int(set_bit))]

    def reserve(self, line):
        self.reservation = line
        return [(SO_RESERVE_ACK, line)]

    def fill(self, line, bits):
        out = []
        if self.reservation == line and not self.cached(line):
            victim = self.lines.get(self.index(line))
            if victim is not None and victim.dirty:
                out.append((SO_LINE_WRITEBACK, victim.line, victim.bits))
            self.lines[self.index(line)] = Line(line, bits)
            out.append((SO_LINE_FILL_DONE, line))
        else:
            out.append((SO_LINE_FILL_REFUSED, line))
        self.reservation = None
        return out

    def flush(self, line):
        out = []
        if self.cached(line) and self.lines[self.index(line)].dirty:
            entry = self.lines[self.index(line)]
            out.append((SO_LINE_WRITEBACK, line, entry.bits))
            entry.dirty = False
        out.append((SO_FLUSH_DONE, line))
        return out


# COUNTS AND BUCKETS
@dataclass
class Counts:
    bank_count: int
    values: list = field(default_factory=lambda: [0] * SUPERBLOCKS)
    bucket: dict = field(default_factory=dict)
    shift: int = RESET_SHIFT

    def copy(self):
        return Counts(self.bank_count, list(self.values), dict(self.bucket), self.shift)

    def population(self):
        return len(self.bucket)

    def _move(self, superblock, old, new):
        """Bucket rules between two values of a count; returns the events."""
        events = []
        if old == 0 and new != 0:
            self.bucket[superblock] = bucket_of(new, self.shift)
        elif old != 0 and new == 0:
            self.bucket.pop(superblock, None)
            events.append((SO_FREE_SUPERBLOCK, superblock))
        elif new != 0 and bucket_of(new, self.shift) != self.bucket.get(superblock):
            self.bucket[superblock] = bucket_of(new, self.shift)
        return events

    def change(self, superblock, delta):
        """One merged change of a count, modulo 2^32."""
        old = self.values[superblock]
        new = (old + delta) & MASK32
        self.values[superblock] = new
        return self._move(superblock, old, new)

    def load(self, superblock, value):
        old = self.values[superblock]
        self.values[superblock] = value & MASK32
        return self._move(superblock, old, value & MASK32) + [(SO_COUNT_LOAD_DONE, superblock)]

    def bucket_word(self, bucket, word):
        bits = 0
        for i in range(32):
            if self.bucket.get(32 * word + i) == bucket:
                bits |= 1 << i
        return bits

    def configure(self, opcode, register, value):
        """Configuration read or write: returns (status, data)."""
        if register == REG_IDENTITY and opcode == CONFIG_READ:
            return DONE, identity(self.bank_count)
        if register == REG_BUCKET_POPULATION and opcode == CONFIG_READ:
            return DONE, self.population()
        if register != REG_BUCKET_SHIFT:
            return REJECTED, 0
        if opcode == CONFIG_READ:
            return DONE, self.shift
        if self.population() != 0:
            return REJECTED, 0
        previous = self.shift
        self.shift = value & 0x1F
        return DONE, previous

    def drain(self, request):
        """A drain packet on the current state."""
        if request.kind == READ_COUNT:
            return DONE, self.values[request.new & 0x3FF]
        if request.kind == READ_BUCKET:
            return DONE, self.bucket_word((request.new >> 5) & 0x1F, request.new & 0x1F)
        return self.configure(request.kind, request.old & 0xFF, request.new)


# THE BLOCK
class L2PModel:
    """The block's state at its ports. Each call applies one request in the serial order the caller gives."""

    def __init__(self, banks):
        if banks not in BANK_COUNTS:
            raise ValueError(f"bank count {banks} is not one of {BANK_COUNTS}")
        self.bank_count = banks
        self.reset()

    def reset(self):
        """Everything that the reset and its sweep clear."""
        self.entries = [entry_of(UNMAPPED)] * (self.bank_count * BANK_ENTRIES)
        self.banks = [BitmapBank(self.bank_count) for _ in range(self.bank_count)]
        self.counts = Counts(self.bank_count)

    def slot_exists(self, slot):
        return slot < len(self.entries)

    def bank_of(self, address):
        return bitmap_bank_of(address, self.bank_count)

    def map_request(self, request):
        """Applies a map request in grant order; returns its answer and the commit's operations."""
        next_value, answer = apply_map(request, self.entries[request.slot])
        self.entries[request.slot] = next_value
        operations = []
        if is_commit(request, answer):
            operations = commit_operations(answer[1], committed_address(request))
        return answer, operations

    def bitmap_operation(self, unit, set_bit):
        return self.banks[self.bank_of(unit)].operate(unit, set_bit)

    def line_request(self, kind, line, bits=0):
        bank = self.banks[self.bank_of(line)]
        if kind == SI_LINE_RESERVE:
            return bank.reserve(line)
        if kind == SI_LINE_FILL:
            return bank.fill(line, bits)
        return bank.flush(line)

    def count_operation(self, name, superblock):
        return self.counts.change(superblock, 1 if name == "increment" else -1)

    def count_load(self, superblock, value):
        return self.counts.load(superblock, value)

    def drain(self, request):
        return self.counts.drain(request)


# PACKETS
def decode_seg_in(word):
    kind = word >> 124
    return {
        "kind": kind,
        "slot": (word >> 112) & 0xFFF,
        "entry": word & ((1 << 34) - 1),
        "line": line_of((word >> 64) & MASK32),
        "bits": word & ((1 << 64) - 1),
        "superblock": (word >> 96) & 0x3FF,
        "count": word & MASK32,
    }


def outbound_used_mask(kind):
    """Bits that an outbound packet type may set."""
    mask = 0xF << 124
    if kind == SO_MISS_LOG:
        return mask | (3 << 122) | ((1 << 99) - 1)
    if kind == SO_LINE_WRITEBACK:
        return mask | (MASK32 << 64) | ((1 << 64) - 1)
    if kind == SO_ENTRY_WRITEBACK:
        return mask | (0xFFF << 112) | ((1 << 34) - 1)
    if kind == SO_MAP_FILL_DONE:
        return mask | (0xFFF << 112)
    if kind in (SO_FREE_SUPERBLOCK, SO_COUNT_LOAD_DONE):
        return mask | (0x3FF << 96)
    return mask | (MASK32 << 64)
