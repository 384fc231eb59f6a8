# Cianjur-PF reference model

"""Transaction-level reference model of the Cianjur-PF prefetcher.

The model follows the Cianjur-PF specification and the Cianjur-PF interface
document. It works on transactions (a retire cycle, a miss allocation, a
fill, a register access) rather than on clock edges, so its results hold for
stimulus whose events are separated by the idle gaps that ``run_records``
checks. The main entry points are:

* ``pc_hash``, ``consumer_tag``, ``fold``, ``evaluate_chain``,
  ``encode_entry`` and ``decode_entry`` for single values;
* ``CianjurModel`` for a sequence of transactions;
* ``run_records`` and ``run_stimulus`` for a stimulus file in the format of
  the testbench, giving the expected requests and register values.

Run ``python3 cianjur_model.py CASE.stim [--exp CASE.exp]`` to print the
expected requests of a stimulus file or to compare them with an expectation
file.
"""

import argparse
import collections
import sys
from dataclasses import dataclass, field

MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
CHAIN_FIELDS = ((1 << 48) - 1) << 2

# retire operation classes
CLASS_NONE = 0
CLASS_LOAD = 1
CLASS_ADDI = 2
CLASS_SH1ADD = 3
CLASS_SH2ADD = 4
CLASS_SH3ADD = 5
CLASS_ANDI = 6
CLASS_OTHER = 7

# chain operation kinds
KIND_NONE = 0
KIND_ADD = 1
KIND_SH1ADD = 2
KIND_SH2ADD = 3
KIND_SH3ADD = 4
KIND_AND = 5

KIND_OF_CLASS = {
    CLASS_ADDI: KIND_ADD,
    CLASS_SH1ADD: KIND_SH1ADD,
    CLASS_SH2ADD: KIND_SH2ADD,
    CLASS_SH3ADD: KIND_SH3ADD,
    CLASS_ANDI: KIND_AND,
}

# register map
REG_CTRL = 0x00
REG_CONF_THRESH = 0x04
REG_HOT_THRESH = 0x08
REG_EPOCH = 0x0C
REG_STATUS = 0x10
REG_FILLS = 0x20
REG_FILLS_SKIPPED = 0x24
REG_LOOKUP_HITS = 0x28
REG_LANE_DROPS = 0x2C
REG_REQUESTS = 0x30
REG_DUPLICATES = 0x34
REG_QUEUE_OVFL = 0x38
REG_TRAIN_EVENTS = 0x3C
REG_TRAIN_DROPS = 0x40
REG_TRAIN_WRITES = 0x44

COUNTER_NAMES = {
    REG_FILLS: "FILLS",
    REG_FILLS_SKIPPED: "FILLS_SKIPPED",
    REG_LOOKUP_HITS: "LOOKUP_HITS",
    REG_LANE_DROPS: "LANE_DROPS",
    REG_REQUESTS: "REQUESTS",
    REG_DUPLICATES: "DUPLICATES",
    REG_QUEUE_OVFL: "QUEUE_OVFL",
    REG_TRAIN_EVENTS: "TRAIN_EVENTS",
    REG_TRAIN_DROPS: "TRAIN_DROPS",
    REG_TRAIN_WRITES: "TRAIN_WRITES",
}

REGISTER_NAMES = {
    REG_CTRL: "CTRL",
    REG_CONF_THRESH: "CONF_THRESH",
    REG_HOT_THRESH: "HOT_THRESH",
    REG_EPOCH: "EPOCH",
    REG_STATUS: "STATUS",
    **COUNTER_NAMES,
}

# sizes
LANES = 3
SAMPLER_ENTRIES = 32
LEARNER_RECORDS = 8
TRAIN_QUEUE_ENTRIES = 4
CORR_SETS = 128
CORR_WAYS = 8
REQUEST_QUEUE_ENTRIES = 16
FILTER_SETS = 64
FILTER_WAYS = 2
FILTER_HIDDEN_EDGES = 2
CREDITS = 16
COUNT_MAX = 63


class TimingHazard(Exception):
    """Stimulus whose outcome depends on cycle timing the model does not keep."""


# single values

def sext12(imm):
    """Sign-extend a 12-bit immediate to 48 bits (modulo 2^48)."""
    imm &= 0xFFF
    if imm & 0x800:
        imm -= 0x1000
    return imm & MASK48


def pc_hash(pc):
    """16-bit PC hash: pc[17:2] ^ pc[33:18] ^ {2'b00, pc[47:34]}."""
    pc &= MASK48
    return ((pc >> 2) & 0xFFFF) ^ ((pc >> 18) & 0xFFFF) ^ ((pc >> 34) & 0x3FFF)


def consumer_tag(pc):
    """5-bit consumer tag: h[4:0] ^ h[9:5] ^ h[14:10] of h = pc_hash(pc)."""
    h = pc_hash(pc)
    return (h & 0x1F) ^ ((h >> 5) & 0x1F) ^ ((h >> 10) & 0x1F)


def fold(word):
    """16-bit fold of a 64-bit word, the XOR of its four 16-bit parts."""
    word &= MASK64
    return (word ^ (word >> 16) ^ (word >> 32) ^ (word >> 48)) & 0xFFFF


def normalize_ops(ops):
    """Operations up to the first none, kinds 6 and 7 read as none."""
    result = []
    for kind, imm in ops:
        if kind < KIND_ADD or kind > KIND_AND:
            break
        result.append((kind, imm & 0xFFF))
    return tuple(result)


def apply_op(value, kind, imm):
    """One chain operation on a 48-bit value."""
    operand = sext12(imm)
    if kind == KIND_ADD:
        return (value + operand) & MASK48
    if KIND_SH1ADD <= kind <= KIND_SH3ADD:
        shift = kind - KIND_SH1ADD + 1
        return ((value << shift) + operand) & MASK48
    if kind == KIND_AND:
        return value & operand
    raise ValueError(f"kind {kind} is not an operation")


def evaluate_chain(word, ops):
    """Line address (42 bits) that a chain gives for a 64-bit producer word.

    ``ops`` is a sequence of (kind, imm) pairs, evaluated up to the first none.
    """
    value = word & MASK48
    for kind, imm in normalize_ops(ops):
        value = apply_op(value, kind, imm)
    return value >> 6


@dataclass(frozen=True)
class Entry:
    """Decoded correlation entry."""

    ptag: int
    ctag: int
    offset: int
    ops: tuple
    conf: int

    @property
    def valid(self):
        return len(self.ops) > 0


def encode_entry(ptag, ctag, offset, ops, conf):
    """64-bit correlation word from its fields; unused operations are zero."""
    ops = list(ops) + [(KIND_NONE, 0)] * (3 - len(ops))
    if len(ops) != 3:
        raise ValueError("at most three operations")
    word = (ptag & 0x1FF) << 55
    word |= (ctag & 0x1F) << 50
    word |= (offset & 0x7) << 47
    for position, shift in enumerate((44, 29, 14)):
        kind, imm = ops[position]
        word |= (kind & 0x7) << shift
        word |= (imm & 0xFFF) << (shift - 12)
    word |= conf & 0x3
    return word


def decode_entry(word):
    """Entry from a 64-bit correlation word."""
    ops = []
    for shift in (44, 29, 14):
        ops.append(((word >> shift) & 0x7, (word >> (shift - 12)) & 0xFFF))
    return Entry(
        ptag=(word >> 55) & 0x1FF,
        ctag=(word >> 50) & 0x1F,
        offset=(word >> 47) & 0x7,
        ops=normalize_ops(ops),
        conf=word & 0x3,
    )


# transactions

@dataclass(frozen=True)
class Retire:
    """One retire slot."""

    pc: int
    op: int
    rd: int = 0
    rs1: int = 0
    imm: int = 0
    data: int = 0
    pfhit: int = 0


@dataclass(frozen=True)
class ChainRecord:
    """Tracker record of one register."""

    key: int
    offset: int
    ops: tuple = ()


@dataclass(frozen=True)
class TrainingEvent:
    """Producer key, word offset, chain (one to three operations) and consumer tag."""

    key: int
    offset: int
    ops: tuple
    ctag: int


@dataclass
class FillToken:
    """State of a fill between its MSHR number and its beat."""

    mshr: int
    pending: bool
    key: int


@dataclass
class FillResult:
    """What one fill did: lookup, matches sent to lanes, lines and their outcome."""

    mshr: int
    key: int
    pending: bool
    lookup: bool
    lanes: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    lines: list = field(default_factory=list)
    outcomes: list = field(default_factory=list)


class Sampler:
    """32-entry PC sampler with epoch counts and true LRU replacement."""

    def __init__(self):
        self.entries = {}
        self.recency = []

    def miss(self, hash_value):
        # A new entry is made the most recently used, like a hit.
        entry = self.entries.get(hash_value)
        if entry is not None:
            entry[0] = min(COUNT_MAX, entry[0] + 1)
            self.recency.remove(hash_value)
        else:
            if len(self.entries) == SAMPLER_ENTRIES:
                victim = self.recency.pop(0)
                del self.entries[victim]
            self.entries[hash_value] = [1, 0]
        self.recency.append(hash_value)

    def prefetch_hit(self, hash_value):
        # A prefetch hit counts but leaves the LRU order alone.
        entry = self.entries.get(hash_value)
        if entry is not None:
            entry[1] = min(COUNT_MAX, entry[1] + 1)

    def is_hot(self, hash_value, threshold):
        entry = self.entries.get(hash_value)
        return entry is not None and entry[0] + entry[1] >= threshold

    def counts(self, hash_value):
        """(miss count, prefetch-hit count) of a hash, or None."""
        entry = self.entries.get(hash_value)
        return None if entry is None else tuple(entry)

    def end_epoch(self):
        for entry in self.entries.values():
            entry[0] = 0
            entry[1] = 0


class DuplicateFilter:
    """Two ways of 64 sets of issued line addresses."""

    def __init__(self):
        self.tags = [[None] * FILTER_WAYS for _ in range(FILTER_SETS)]
        # victim bits reset to way 0
        self.victim = [0] * FILTER_SETS

    def contains(self, line):
        return (line >> 6) in self.tags[line & 0x3F]

    def insert(self, line):
        """Insert a line; returns the line it evicted, or None."""
        index = line & 0x3F
        ways = self.tags[index]
        if None in ways:
            way = ways.index(None)
        else:
            way = self.victim[index]
        evicted = None if ways[way] is None else (ways[way] << 6) | index
        ways[way] = line >> 6
        self.victim[index] = 1 - way
        return evicted


class CianjurModel:
    """Cianjur-PF at transaction level.

    Call ``miss``, ``fill`` (or ``fill_capture`` then ``fill_complete``),
    ``retire``, ``write_register`` and ``read_register`` in the order the
    block sees them. ``requests`` lists every issued line address in order.
    The model starts as the block is when the init walk has ended.
    """

    def __init__(self, lanes=LANES):
        if not 1 <= lanes <= 3:
            raise ValueError("LANES is 1 to 3")
        self.lanes = lanes
        self.reset()

    def reset(self):
        """Core reset followed by the init walk."""
        self.ctrl = 0x3
        self.conf_thresh = 0x1
        self.hot_thresh = 0x4
        self.epoch = 0x40
        self.init_done = True
        self.credit_err = False
        self.credits = CREDITS
        self.counters = {address: 0 for address in COUNTER_NAMES}
        self.sampler = Sampler()
        self.learner = collections.deque(maxlen=LEARNER_RECORDS)
        self.tracker = [None] * 32
        self.train_queue = collections.deque()
        self.auto_train = True
        self.table = [[0] * CORR_WAYS for _ in range(CORR_SETS)]
        self.pending_valid = [False] * 64
        self.pending_key = [0] * 64
        self.queue = collections.deque()
        self.unsettled = []
        self.filter = DuplicateFilter()
        self.epoch_cycles = 0
        self.requests = []
        self.training_log = []

    # configuration

    @property
    def pf_en(self):
        return bool(self.ctrl & 1)

    @property
    def train_en(self):
        return bool(self.ctrl & 2)

    def count(self, address, amount=1):
        self.counters[address] = (self.counters[address] + amount) & 0xFFFFFFFF

    # register port

    def read_register(self, address):
        """Value read at a byte address (bits 1:0 ignored, unmapped reads 0)."""
        # Reading a counter leaves it unchanged, only a write clears it.
        address &= 0xFC
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_CONF_THRESH:
            return self.conf_thresh
        if address == REG_HOT_THRESH:
            return self.hot_thresh
        if address == REG_EPOCH:
            return self.epoch
        if address == REG_STATUS:
            return (int(self.init_done) | (int(self.credit_err) << 1)
                    | (self.credits << 8) | (self.lanes << 16))
        return self.counters.get(address, 0)

    def write_register(self, address, data):
        """Register write; counters clear on any write, CREDIT_ERR is write-1-to-clear."""
        address &= 0xFC
        data &= 0xFFFFFFFF
        if address == REG_CTRL:
            self.ctrl = data & 0x3
        elif address == REG_CONF_THRESH:
            self.conf_thresh = data & 0x3
        elif address == REG_HOT_THRESH:
            self.hot_thresh = data & 0x7F
        elif address == REG_EPOCH:
            self.epoch = data & 0xFFFF
        elif address == REG_STATUS:
            if data & 0x2:
                self.credit_err = False
        elif address in self.counters:
            self.counters[address] = 0

    # epochs

    def advance(self, cycles):
        """Let clock cycles pass for the epoch timer, counted from reset.

        The timer runs from the core reset and is not restarted by a write of
        EPOCH; a new EPOCH value only changes the length it is compared with.
        """
        for _ in range(cycles):
            self.epoch_cycles += 1
            if self.epoch and self.epoch_cycles >= self.epoch * 256:
                self.sampler.end_epoch()
                self.epoch_cycles = 0

    # miss allocation

    def miss(self, mshr, pc):
        """L2 miss allocation: pending entry and sampler count."""
        key = pc_hash(pc)
        self.pending_valid[mshr] = True
        self.pending_key[mshr] = key
        self.sampler.miss(key)

    # fill path

    def fill_capture(self, mshr):
        """Fill start (``fill_valid``): read and clear the pending entry."""
        self.count(REG_FILLS)
        token = FillToken(mshr, self.pending_valid[mshr], self.pending_key[mshr])
        self.pending_valid[mshr] = False
        return token

    def fill_complete(self, token, words):
        """Fill beat: learner record, lookup, lanes, queue and issue.

        ``words`` holds the eight 64-bit words of the line, word 0 first.
        """
        words = [word & MASK64 for word in words]
        result = FillResult(token.mshr, token.key, token.pending, lookup=False)
        if token.pending:
            self.learner.append((token.key, [fold(word) for word in words]))
        if not (token.pending and self.init_done and self.pf_en):
            self.count(REG_FILLS_SKIPPED)
            return result
        result.lookup = True
        chosen, dropped = self.lookup(token.key)
        self.count(REG_LOOKUP_HITS, len(chosen))
        self.count(REG_LANE_DROPS, len(dropped))
        result.lanes = chosen
        result.dropped = dropped
        for way, entry in chosen:
            result.lines.append(evaluate_chain(words[entry.offset], entry.ops))
        for line in result.lines:
            self.enqueue(line)
        result.outcomes = self.drain()
        return result

    def fill(self, mshr, words):
        """A whole fill; returns its FillResult."""
        return self.fill_complete(self.fill_capture(mshr), words)

    def lookup(self, key):
        """Matches of a key: (chosen, dropped), each a list of (way, Entry)."""
        ptag = key >> 7
        matches = []
        for way, word in enumerate(self.table[key & 0x7F]):
            entry = decode_entry(word)
            if entry.valid and entry.ptag == ptag and entry.conf >= self.conf_thresh:
                matches.append((way, entry))
        matches.sort(key=lambda match: (-match[1].conf, match[0]))
        return matches[:self.lanes], matches[self.lanes:]

    # queue, filter and issue

    def enqueue(self, line):
        # Free entries are counted before any pop of the same edge.
        if len(self.queue) >= REQUEST_QUEUE_ENTRIES:
            self.count(REG_QUEUE_OVFL)
            return False
        self.queue.append(line)
        return True

    def drain(self):
        """Issue or drop queue heads until the queue is empty or a head waits for a credit.

        Returns (line, 'issued' | 'duplicate') pairs. Heads of one call are
        compared back to back, one an edge. A line evicted by an issue still
        reads as held for the next FILTER_HIDDEN_EDGES compares, because
        their register-file reads were made before the insert was written.
        Whether the compare right after that still reads the evicted line
        is not settled, so a head equal to it there raises TimingHazard.

        A head that waits for a credit ends the call. The next head is then
        compared at least three edges after the last issue, exactly three
        when the credit comes at once. A line evicted by an issue just before
        the wait is therefore unsettled for that next head in the following
        call.
        """
        outcomes = []
        evicted = dict.fromkeys(self.unsettled, -FILTER_HIDDEN_EDGES + 1)
        self.unsettled = []
        edge = 0
        while self.queue:
            edge += 1
            line = self.queue[0]
            issued_at = evicted.get(line)
            if issued_at is not None and edge - issued_at > FILTER_HIDDEN_EDGES:
                if edge - issued_at == FILTER_HIDDEN_EDGES + 1:
                    raise TimingHazard(f"line {line:#x} compared just after the window "
                                       "in which its eviction is hidden")
                issued_at = None
            if issued_at is not None or self.filter.contains(line):
                self.queue.popleft()
                self.count(REG_DUPLICATES)
                outcomes.append((line, "duplicate"))
                continue
            if self.credits < 1:
                self.unsettled = [old for old, at in evicted.items() if at == edge - 1]
                break
            self.queue.popleft()
            self.credits -= 1
            self.count(REG_REQUESTS)
            self.requests.append(line)
            outcomes.append((line, "issued"))
            victim = self.filter.insert(line)
            if victim is not None:
                evicted[victim] = edge
        return outcomes

    def credit_return(self, count=1):
        """Credits returned on ``pf_credit``; the heads waiting for them are issued."""
        for _ in range(count):
            if self.credits == CREDITS:
                self.credit_err = True
            else:
                self.credits += 1
        return self.drain()

    def return_all_credits(self):
        return self.credit_return(CREDITS - self.credits)

    # retire path

    def retire(self, slot0=None, slot1=None):
        """One retire cycle; returns the training events accepted into the queue.

        Both slots look the sampler and the learner up with the state before
        this cycle, then slot 0 and slot 1 update the tracker in order, so
        slot 1 sees slot 0's result.
        """
        slots = [slot0, slot1]

        # Look up with the state before this cycle, so a prefetch hit of
        # this cycle is not yet seen by the hotness of either slot.
        lookups = []
        for slot in slots:
            if slot is None or slot.op != CLASS_LOAD:
                lookups.append((False, None))
                continue
            hot = self.sampler.is_hot(pc_hash(slot.pc), self.hot_thresh)
            lookups.append((hot, self.learner_match(slot.data)))

        for slot in slots:
            if slot is not None and slot.op == CLASS_LOAD and slot.pfhit:
                self.sampler.prefetch_hit(pc_hash(slot.pc))

        events = []
        for slot, (hot, learned) in zip(slots, lookups):
            if slot is None:
                continue
            event = self.track(slot, hot, learned)
            if event is not None:
                events.append(event)

        accepted = []
        for event in events:
            if len(self.train_queue) >= TRAIN_QUEUE_ENTRIES:
                self.count(REG_TRAIN_DROPS)
            else:
                self.train_queue.append(event)
                self.count(REG_TRAIN_EVENTS)
                accepted.append(event)
        if self.auto_train:
            self.drain_training()
        return accepted

    def learner_match(self, data):
        """(key, word offset) of the newest record holding the fold of data, or None."""
        target = fold(data)
        for key, folds in reversed(self.learner):
            if target in folds:
                return key, folds.index(target)
        return None

    def track(self, slot, hot, learned):
        """Tracker update of one slot; returns a training event or None."""
        base = self.tracker[slot.rs1] if slot.rs1 else None
        event = None
        if slot.op == CLASS_NONE:
            return None
        if slot.op == CLASS_LOAD:
            if hot and base is not None and self.train_en:
                event = TrainingEvent(
                    key=base.key,
                    offset=base.offset,
                    ops=base.ops + ((KIND_ADD, slot.imm & 0xFFF),),
                    ctag=consumer_tag(slot.pc),
                )
            record = None if learned is None else ChainRecord(learned[0], learned[1])
        elif slot.op in KIND_OF_CLASS:
            record = None
            if base is not None and len(base.ops) < 2:
                operation = (KIND_OF_CLASS[slot.op], slot.imm & 0xFFF)
                record = ChainRecord(base.key, base.offset, base.ops + (operation,))
        else:
            record = None

        # A load into x0 has trained above, only the write is skipped.
        if slot.rd:
            self.tracker[slot.rd] = record
        return event

    # training engine

    def drain_training(self):
        while self.train_queue:
            self.train(self.train_queue.popleft())

    def train(self, event):
        """Read-modify-write of one event; returns (set, way, new word)."""
        index = event.key & 0x7F
        ptag = event.key >> 7
        ops = normalize_ops(event.ops)
        fresh = encode_entry(ptag, event.ctag, event.offset, ops, 0)
        ways = self.table[index]
        entries = [decode_entry(word) for word in ways]
        owner = None
        for way, entry in enumerate(entries):
            if entry.valid and entry.ptag == ptag and entry.ctag == event.ctag:
                owner = way
                break
        if owner is not None:
            entry = entries[owner]
            way = owner
            # Compare offset and all three operations as stored, bits 49:2.
            if (ways[way] ^ fresh) & CHAIN_FIELDS == 0:
                word = (ways[way] & ~0x3) | min(3, entry.conf + 1)
            elif entry.conf > 0:
                word = (ways[way] & ~0x3) | (entry.conf - 1)
            else:
                word = fresh
        else:
            invalid = [way for way, entry in enumerate(entries) if not entry.valid]
            if invalid:
                way = invalid[0]
            else:
                way = min(range(CORR_WAYS), key=lambda w: (entries[w].conf, w))
            word = fresh
        # Every event writes one way, a saturated confidence included.
        ways[way] = word
        self.count(REG_TRAIN_WRITES)
        self.training_log.append((index, way, word))
        return index, way, word

    def entries(self, key):
        """Decoded entries of the set of a key, way 0 first."""
        return [decode_entry(word) for word in self.table[key & 0x7F]]


# stimulus records

SLOT_WIDTH = 139
FIELDS = {
    "miss_valid": (278, 1),
    "miss_mshr": (279, 6),
    "miss_pc": (285, 48),
    "fill_valid": (333, 1),
    "fill_mshr": (334, 6),
    "fill_data": (340, 512),
    "reg_write": (852, 1),
    "reg_addr": (853, 8),
    "reg_wdata": (861, 32),
    "idle": (1008, 16),
}
SLOT_FIELDS = {
    "valid": (0, 1),
    "pc": (1, 48),
    "op": (49, 3),
    "rd": (52, 5),
    "rs1": (57, 5),
    "imm": (62, 12),
    "data": (74, 64),
    "pfhit": (138, 1),
}
END_IDLE = 0xFFFF
RECORD_DIGITS = 256


@dataclass
class Record:
    """One stimulus record; ``slots`` holds up to two Retire values (None for an empty slot)."""

    slots: list = field(default_factory=lambda: [None, None])
    miss: tuple = None
    fill: int = None
    fill_data: int = 0
    reg_write: tuple = None
    idle: int = 0

    def has_traffic(self):
        """True when any clk-side input of the record is active."""
        return (self.slots != [None, None] or self.miss is not None or self.fill is not None
                or self.fill_data != 0)


def pack_record(record):
    """1024-bit integer of a record."""
    word = 0

    def put(base, width, value):
        nonlocal word
        if value >> width:
            raise ValueError(f"value {value:#x} wider than {width} bits")
        word |= value << base

    for index, slot in enumerate(record.slots):
        if slot is None:
            continue
        offset = index * SLOT_WIDTH
        values = {"valid": 1, "pc": slot.pc, "op": slot.op, "rd": slot.rd, "rs1": slot.rs1,
                  "imm": slot.imm & 0xFFF, "data": slot.data, "pfhit": slot.pfhit}
        for name, (base, width) in SLOT_FIELDS.items():
            put(offset + base, width, values[name])
    if record.miss is not None:
        put(*FIELDS["miss_valid"], 1)
        put(*FIELDS["miss_mshr"], record.miss[0])
        put(*FIELDS["miss_pc"], record.miss[1])
    if record.fill is not None:
        put(*FIELDS["fill_valid"], 1)
        put(*FIELDS["fill_mshr"], record.fill)
    put(*FIELDS["fill_data"], record.fill_data)
    if record.reg_write is not None:
        put(*FIELDS["reg_write"], 1)
        put(*FIELDS["reg_addr"], record.reg_write[0])
        put(*FIELDS["reg_wdata"], record.reg_write[1])
    put(*FIELDS["idle"], record.idle)
    return word


def unpack_record(word):
    """Record of a 1024-bit integer."""

    def get(base, width):
        return (word >> base) & ((1 << width) - 1)

    record = Record(idle=get(*FIELDS["idle"]))
    for index in range(2):
        offset = index * SLOT_WIDTH
        if get(offset, 1):
            values = {name: get(offset + base, width)
                      for name, (base, width) in SLOT_FIELDS.items() if name != "valid"}
            record.slots[index] = Retire(**values)
    if get(*FIELDS["miss_valid"]):
        record.miss = (get(*FIELDS["miss_mshr"]), get(*FIELDS["miss_pc"]))
    if get(*FIELDS["fill_valid"]):
        record.fill = get(*FIELDS["fill_mshr"])
    record.fill_data = get(*FIELDS["fill_data"])
    if get(*FIELDS["reg_write"]):
        record.reg_write = (get(*FIELDS["reg_addr"]), get(*FIELDS["reg_wdata"]))
    return record


def line_words(fill_data):
    """Eight 64-bit words of a 512-bit beat, word 0 first."""
    return [(fill_data >> (64 * k)) & MASK64 for k in range(8)]


def words_to_beat(words):
    """512-bit beat from eight words, word 0 first."""
    beat = 0
    for k, word in enumerate(words):
        beat |= (word & MASK64) << (64 * k)
    return beat


def read_hex_lines(path):
    """Hex words of a $readmemh file, comments and blank lines skipped."""
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_stim(path):
    """Records of a stimulus file, up to its end record."""
    records = []
    for word in read_hex_lines(path):
        record = unpack_record(word)
        if record.idle == END_IDLE:
            return records
        records.append(record)
    raise ValueError(f"{path} has no end record")


def read_exp(path):
    """(requests, [(address, value)]) of an expectation file."""
    requests, checks = [], []
    for word in read_hex_lines(path):
        tag = word >> 56
        if tag == 0x01:
            requests.append(word & ((1 << 42) - 1))
        elif tag == 0x02:
            checks.append(((word >> 40) & 0xFF, word & 0xFFFFFFFF))
        elif tag == 0xFF:
            return requests, checks
        else:
            raise ValueError(f"{path}: unknown tag {tag:#x}")
    raise ValueError(f"{path} has no end word")


# timed run of records

# gaps, in clk cycles, that make a record stream independent of cycle timing
FILL_SPACING = 16
LEARNER_WINDOW = (-2, 10)
SAMPLER_WINDOW = (-8, 2)
TRAINING_QUIET = 32
REGISTER_QUIET = 32
START_CYCLE_MAX = 400
REGISTER_ACCESS_MAX = 256


@dataclass
class RunResult:
    """Expected requests, per-fill results and the model after a run."""

    requests: list
    fills: list
    model: CianjurModel


def run_records(records, lanes=LANES):
    """Apply records to a fresh model and return a RunResult.

    Raises TimingHazard when the stimulus breaks a gap that the transaction
    view needs: fills at least FILL_SPACING cycles apart; no retired load
    within LEARNER_WINDOW of a recorded fill's valid cycle (-2 to +10); no
    miss or prefetch hit within SAMPLER_WINDOW of a load whose base record
    is valid, except a prefetch hit in that load's own cycle; TRAINING_QUIET
    cycles after a cycle with training events before the next fill or event;
    REGISTER_QUIET cycles without any activity before a register write; and,
    while EPOCH is not 0, no such load once an epoch end could have passed.
    Register writes are taken as lasting at most REGISTER_ACCESS_MAX cycles
    and record 0 as coming at most START_CYCLE_MAX cycles after reset.
    """
    model = CianjurModel(lanes)
    cycle = 0
    latest_cycle = START_CYCLE_MAX
    epoch_may_have_ended = False
    beats = {}
    fills = []
    last_activity = None
    last_fill = None
    recorded_fills = []
    load_cycles = []
    sampler_changes = []
    guarded_loads = []
    last_training = None

    def hazard(index, text):
        raise TimingHazard(f"record {index} (cycle {cycle}): {text}")

    for index, record in enumerate(records):
        if record.idle == END_IDLE:
            break
        if record.reg_write is not None:
            if last_activity is not None and cycle - last_activity < REGISTER_QUIET:
                hazard(index, "register write too soon after activity")
            if beats:
                hazard(index, "register write during a fill")
            model.write_register(*record.reg_write)
            latest_cycle += REGISTER_ACCESS_MAX
        cycle += record.idle
        latest_cycle += record.idle + 1
        if model.epoch and latest_cycle >= model.epoch * 256:
            epoch_may_have_ended = True

        # fill beat
        token = beats.pop(cycle, None)
        if token is not None:
            fills.append(model.fill_complete(token, line_words(record.fill_data)))
            model.return_all_credits()

        # fill start
        if record.fill is not None:
            if last_fill is not None and cycle - last_fill < FILL_SPACING:
                hazard(index, "fills closer than the fill spacing")
            if last_training is not None and cycle - last_training < TRAINING_QUIET:
                hazard(index, "fill too soon after a training event")
            token = model.fill_capture(record.fill)
            beats[cycle + 2] = token
            last_fill = cycle
            if token.pending:
                recorded_fills.append(cycle)
                if any(LEARNER_WINDOW[0] <= load - cycle <= LEARNER_WINDOW[1]
                       for load in load_cycles):
                    hazard(index, "fill recorded too close to a retired load")

        # miss allocation
        if record.miss is not None:
            model.miss(*record.miss)

        # sampler changes against loads that may train
        loads = [slot for slot in record.slots if slot is not None and slot.op == CLASS_LOAD]
        changes_sampler = record.miss is not None or any(slot.pfhit for slot in loads)
        if changes_sampler:
            if any(cycle - SAMPLER_WINDOW[1] <= load < cycle for load in guarded_loads):
                hazard(index, "sampler change too close after a load that may train")

        # retire
        if loads:
            load_cycles.append(cycle)
            if any(LEARNER_WINDOW[0] <= cycle - fill <= LEARNER_WINDOW[1]
                   for fill in recorded_fills):
                hazard(index, "retired load too close to a recorded fill")
            if guarded_load(model, record.slots):
                if epoch_may_have_ended:
                    hazard(index, "hot lookup after a possible epoch end")
                # A prefetch hit of the same cycle is defined: the lookups see the
                # counts from before it. A miss of the same cycle is not.
                if (record.miss is not None
                        or any(cycle + SAMPLER_WINDOW[0] <= change for change in sampler_changes)):
                    hazard(index, "sampler change too close before a load that may train")
                guarded_loads.append(cycle)
        if changes_sampler:
            sampler_changes.append(cycle)
        if record.slots != [None, None]:
            events = model.retire(*record.slots)
            if events:
                if last_training is not None and cycle - last_training < TRAINING_QUIET:
                    hazard(index, "training events too close together")
                if last_fill is not None and cycle - last_fill < 4:
                    hazard(index, "training event too close to a fill")
                last_training = cycle

        if record.has_traffic() or beats:
            last_activity = cycle
        cycle += 1

    if beats:
        raise TimingHazard("stimulus ends before a fill's beat")
    model.return_all_credits()
    return RunResult(list(model.requests), fills, model)


def guarded_load(model, slots):
    """True when a load of this cycle may read a valid base record with training enabled."""
    if not model.train_en:
        return False
    valid = [record is not None for record in model.tracker]
    for slot in slots:
        if slot is None:
            continue
        base = valid[slot.rs1] if slot.rs1 else False
        if slot.op == CLASS_LOAD and base:
            return True
        if slot.op != CLASS_NONE and slot.rd:
            # a load's own record is taken as valid to stay on the safe side
            valid[slot.rd] = slot.op == CLASS_LOAD or (slot.op in KIND_OF_CLASS and base)
    return False


def describe_fill(number, fill):
    """One line on a fill: MSHR, key, the ways sent to lanes and each line's outcome."""
    if not fill.pending:
        return f"fill {number}: MSHR {fill.mshr} without a pending entry"
    text = f"fill {number}: MSHR {fill.mshr} key {fill.key:#06x}"
    if not fill.lookup:
        return text + " recorded, no lookup"
    lanes = ", ".join(f"way {way} conf {entry.conf}" for way, entry in fill.lanes) or "no match"
    outcomes = ", ".join(f"{line:011x} {outcome}" for line, outcome in fill.outcomes)
    text += f" lanes [{lanes}]"
    if fill.dropped:
        text += f" dropped {len(fill.dropped)}"
    return text + (f" -> {outcomes}" if outcomes else "")


def run_stimulus(path, lanes=LANES):
    """RunResult of a stimulus file."""
    return run_records(read_stim(path), lanes)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected requests of a stimulus file")
    parser.add_argument("stim")
    parser.add_argument("--exp", help="expectation file to compare with")
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--fills", action="store_true", help="list every fill's lookup")
    args = parser.parse_args(argv)

    result = run_stimulus(args.stim, args.lanes)
    if args.fills:
        for number, fill in enumerate(result.fills):
            print(describe_fill(number, fill))
    if args.exp is None:
        for line in result.requests:
            print(f"request {line:011x}")
        for address in sorted(REGISTER_NAMES):
            print(f"{REGISTER_NAMES[address]:14s} {result.model.read_register(address):#010x}")
        return 0

    requests, checks = read_exp(args.exp)
    failures = 0
    if requests != result.requests:
        index = next((i for i, pair in enumerate(zip(requests, result.requests))
                      if pair[0] != pair[1]), min(len(requests), len(result.requests)))
        print(f"FAIL requests differ from request {index}: "
              f"model {len(result.requests)}, file {len(requests)}")
        failures += 1
    for address, value in checks:
        model_value = result.model.read_register(address)
        if model_value != value:
            print(f"FAIL register {address:#04x}: model {model_value:#x}, file {value:#x}")
            failures += 1
    print(f"{len(requests)} requests, {len(checks)} register checks, {failures} mismatches")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
