# Cianjur-PF reference model

"""Transaction-level reference model of the Cianjur-PF prefetcher.

The model follows the Cianjur-PF specification and the Cianjur-PF interface
document. It works on transactions (a retire cycle, a miss allocation, a
fill, a register access) rather than on clock edges, so its results hold for
stimulus whose events are separated by the idle gaps that ``run_records``
checks. The learner's hold, the filter's age interval and the edges at
which queue heads are compared are kept in clock cycles, and
``check_timing`` runs a stimulus over the start cycles and register write
lengths that the testbench leaves open. The main entry
points are:

* ``pc_hash``, ``consumer_tag``, ``fold``, ``evaluate_chain``,
  ``encode_entry`` and ``decode_entry`` for single values;
* ``CianjurModel`` for a sequence of transactions;
* ``run_records``, ``check_timing`` and ``run_stimulus`` for a stimulus
  file in the format of the testbench, giving the expected requests and
  register values.

Run ``python3 cianjur_model.py CASE.stim [--exp CASE.exp]`` to print the
expected requests of a stimulus file or to compare them with an expectation
file.
"""

import argparse
import collections
import random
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
REG_FILTER_AGE = 0x14
REG_LEARN_HOLD = 0x18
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
REG_LEARN_SKIPS = 0x48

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
    REG_LEARN_SKIPS: "LEARN_SKIPS",
}

REGISTER_NAMES = {
    REG_CTRL: "CTRL",
    REG_CONF_THRESH: "CONF_THRESH",
    REG_HOT_THRESH: "HOT_THRESH",
    REG_EPOCH: "EPOCH",
    REG_STATUS: "STATUS",
    REG_FILTER_AGE: "FILTER_AGE",
    REG_LEARN_HOLD: "LEARN_HOLD",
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

# pipeline edges after a fill's beat cycle, and the timers' unit
LEARNER_EDGE = 2
QUEUE_EDGE = 6
COMPARE_EDGE = 8
TIMER_UNIT = 256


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
    recorded: bool = False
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
    """Two ways of 64 sets of issued line addresses; an invalid entry holds None."""

    def __init__(self):
        self.tags = [[None] * FILTER_WAYS for _ in range(FILTER_SETS)]
        # victim bits and the way to clear next reset to way 0
        self.victim = [0] * FILTER_SETS
        self.next_clear = 0

    def contains(self, line):
        return (line >> 6) in self.tags[line & 0x3F]

    def choose(self, line):
        """Way an insert of a line takes: the first invalid way, else the victim way."""
        ways = self.tags[line & 0x3F]
        return ways.index(None) if None in ways else self.victim[line & 0x3F]

    def write(self, line, way):
        """Write a line into a way; returns the valid line it evicted, or None."""
        index = line & 0x3F
        ways = self.tags[index]
        evicted = None if ways[way] is None else (ways[way] << 6) | index
        ways[way] = line >> 6
        self.victim[index] = 1 - way
        return evicted

    def clear(self):
        """Forget every line of the next way to clear; returns that way."""
        way = self.next_clear
        for ways in self.tags:
            ways[way] = None
        self.next_clear = 1 - way
        return way


@dataclass
class LearnerRecord:
    """One offset learner record: key, word folds, the edge that wrote it and its hold."""

    key: int
    folds: list
    edge: int
    hold: int


@dataclass(frozen=True)
class LearnerDecision:
    """A fill offered to the learner: its edge, whether it was recorded, and the
    age and hold of the record at the write position (None when never written)."""

    edge: int
    recorded: bool
    age: int = None
    hold: int = None


class CianjurModel:
    """Cianjur-PF at transaction level.

    Call ``miss``, ``fill`` (or ``fill_capture`` then ``fill_complete``),
    ``retire``, ``write_register`` and ``read_register`` in the order the
    block sees them, and ``advance`` to let clock cycles pass. ``requests``
    lists every issued line address in order. The model starts as the block
    is when the init walk has ended, ``start_cycle`` cycles after the
    release of ``rst_n``, which sets the phase of the epoch and filter age
    timers. A fill's beat is taken to be at the port in the current cycle.
    """

    def __init__(self, lanes=LANES, start_cycle=0):
        if not 1 <= lanes <= 3:
            raise ValueError("LANES is 1 to 3")
        self.lanes = lanes
        self.reset(start_cycle)

    def reset(self, start_cycle=0):
        """Core reset followed by the init walk.

        Every state is cleared, so a reset of one clk edge in test mode, where
        the reset synchronizer is bypassed, leaves the same model as a long one.
        """
        self.ctrl = 0x3
        self.conf_thresh = 0x1
        self.hot_thresh = 0x4
        self.epoch = 0x40
        self.filter_age = 0x10
        self.learn_hold = 0x80
        self.init_done = True
        self.credit_err = False
        self.credits = CREDITS
        self.counters = {address: 0 for address in COUNTER_NAMES}
        self.sampler = Sampler()
        self.learner = [None] * LEARNER_RECORDS
        self.learner_position = 0
        self.learner_log = []
        self.tracker = [None] * 32
        self.train_queue = collections.deque()
        self.auto_train = True
        self.table = [[0] * CORR_WAYS for _ in range(CORR_SETS)]
        self.pending_valid = [False] * 64
        self.pending_key = [0] * 64
        self.queue = collections.deque()
        self.filter = DuplicateFilter()
        self.requests = []
        self.training_log = []

        # timers, counted in edges after the release of rst_n
        self.cycle = 0
        self.epoch_edge = 0
        self.epoch_units = 0
        self.filter_edge = 0
        self.filter_units = 0
        self.clear_log = []

        # issue and compare bookkeeping of the filter
        self.pending_inserts = []
        self.hidden = []
        self.issue_edges = {}
        self.last_compare = -COMPARE_EDGE
        self.last_drain_cycle = None
        self.pop_edges = collections.deque()
        self.waiting_edge = None
        self.inserted = False
        self.aged_with_lines = False
        self.phase_sensitive = False
        self.longest_age = self.filter_age
        self.advance(start_cycle)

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
        if address == REG_FILTER_AGE:
            return self.filter_age
        if address == REG_LEARN_HOLD:
            return self.learn_hold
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
        elif address == REG_FILTER_AGE:
            self.filter_age = data & 0xFF
            if self.filter_age and self.inserted:
                self.aged_with_lines = True
            self.longest_age = max(self.longest_age, self.filter_age)
        elif address == REG_LEARN_HOLD:
            self.learn_hold = data & 0xFF
        elif address in self.counters:
            self.counters[address] = 0

    # timers

    def advance(self, cycles):
        """Let clock cycles pass for the epoch and filter age timers.

        Both timers count units of 256 cycles from the release of rst_n and
        are not restarted by a write. At every multiple of 256 cycles a unit
        is added, and a timer whose register is not 0 ends its epoch or
        interval once its units reach the register value, so a value at or
        below the units already run ends it at that edge.
        """
        self.cycle += cycles
        self.run_epoch_timer(self.cycle)
        self.run_filter_timer(self.cycle)

    def unit_edges(self, after, upto):
        """Edges in (after, upto] that end a 256-cycle unit."""
        first = (after // TIMER_UNIT + 1) * TIMER_UNIT
        return range(first, upto + 1, TIMER_UNIT)

    def run_epoch_timer(self, edge):
        if edge < (self.epoch_edge // TIMER_UNIT + 1) * TIMER_UNIT:
            self.epoch_edge = max(self.epoch_edge, edge)
            return
        for _ in self.unit_edges(self.epoch_edge, edge):
            self.epoch_units += 1
            if self.epoch and self.epoch_units >= self.epoch:
                self.sampler.end_epoch()
                self.epoch_units = 0
        self.epoch_edge = max(self.epoch_edge, edge)

    def run_filter_timer(self, edge):
        """Filter clears and inserts of every edge up to ``edge``, in edge order.

        At one edge the insert's way is chosen first, from the valid bits
        left by the previous edge, then the way that the interval's end
        clears is cleared, and then the insert is written and sets its own
        valid bit.
        """
        while True:
            unit = (self.filter_edge // TIMER_UNIT + 1) * TIMER_UNIT
            moment = unit
            if self.pending_inserts:
                moment = min(moment, self.pending_inserts[0][1])
            if moment > edge:
                break
            writes = []
            while self.pending_inserts and self.pending_inserts[0][1] == moment:
                line, _, issue = self.pending_inserts.pop(0)
                writes.append((line, self.filter.choose(line), issue))
            if moment == unit:
                self.filter_units += 1
                if self.filter_age and self.filter_units >= self.filter_age:
                    self.clear_log.append((moment, self.filter.clear()))
                    self.filter_units = 0
            for line, way, issue in writes:
                evicted = self.filter.write(line, way)
                if evicted is not None:
                    self.hidden.append((evicted, way, issue))
            self.filter_edge = moment
        self.filter_edge = max(self.filter_edge, edge)

    def cleared(self, way, after, before):
        """True when a way was cleared at an edge in [after, before)."""
        return any(after <= edge < before and cleared == way for edge, cleared in self.clear_log)

    # miss allocation

    def miss(self, mshr, pc):
        """L2 miss allocation: pending entry and sampler count."""
        # A miss in an epoch's last cycle counts in the new epoch.
        self.run_epoch_timer(self.cycle + 1)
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
        """Fill beat: learner offer, lookup, lanes, queue and issue.

        ``words`` holds the eight 64-bit words of the line, word 0 first. A
        fill without a pending entry is ignored but for its counts.
        """
        words = [word & MASK64 for word in words]
        result = FillResult(token.mshr, token.key, token.pending, lookup=False)
        if token.pending:
            result.recorded = self.offer(token.key, [fold(word) for word in words])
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
            self.enqueue(line, self.cycle + QUEUE_EDGE)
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
            if word >> 55 != ptag:
                continue
            entry = decode_entry(word)
            if entry.valid and entry.ptag == ptag and entry.conf >= self.conf_thresh:
                matches.append((way, entry))
        matches.sort(key=lambda match: (-match[1].conf, match[0]))
        return matches[:self.lanes], matches[self.lanes:]

    # offset learner

    def offer(self, key, folds):
        """Fill offered to the learner at edge 2; returns True when it is recorded.

        The record at the write position is replaced only when it was never
        written or its own hold, the LEARN_HOLD value when it was written,
        has run out. Otherwise the fill is counted in LEARN_SKIPS and the
        write position stays.
        """
        edge = self.cycle + LEARNER_EDGE
        held = self.learner[self.learner_position]
        if held is None:
            decision = LearnerDecision(edge, True)
        else:
            age = edge - held.edge
            decision = LearnerDecision(edge, age >= held.hold, age, held.hold)
        self.learner_log.append(decision)
        if not decision.recorded:
            self.count(REG_LEARN_SKIPS)
            return False
        self.learner[self.learner_position] = LearnerRecord(key, folds, edge, self.learn_hold)
        self.learner_position = (self.learner_position + 1) % LEARNER_RECORDS
        return True

    def learner_match(self, data):
        """(key, word offset) of the newest record holding the fold of data, or None."""
        target = fold(data)
        for back in range(1, LEARNER_RECORDS + 1):
            record = self.learner[(self.learner_position - back) % LEARNER_RECORDS]
            if record is not None and target in record.folds:
                return record.key, record.folds.index(target)
        return None

    # queue, filter and issue

    def enqueue(self, line, edge=None):
        """Line address written to the queue, at ``edge`` when it is known.

        Free entries are counted before any pop of the same edge, so the
        heads of earlier fills that leave at that edge or later still take
        their entries.
        """
        occupied = len(self.queue)
        if edge is not None:
            while self.pop_edges and self.pop_edges[0] < edge:
                self.pop_edges.popleft()
            occupied += len(self.pop_edges)
        if occupied >= REQUEST_QUEUE_ENTRIES:
            self.count(REG_QUEUE_OVFL)
            return False
        self.queue.append(line)
        return True

    def drain(self):
        """Issue or drop queue heads until the queue is empty or a head waits for a credit.

        Returns (line, 'issued' | 'duplicate') pairs. The first head of a
        fill is compared at edge 8 after its beat cycle, or at the edge
        after the last head of an earlier fill when that is later, and the
        next heads one an edge later. Calls made in one cycle are taken as
        four edges apart. A head is a duplicate when its line was issued at
        one of the two previous edges, or when a valid way holds it. A line
        evicted by an insert that was issued at edge I still reads as held
        for the heads compared at edges I + 1 and I + 2
        (FILTER_HIDDEN_EDGES), unless its way was cleared at the write,
        and the head at I + 3 finds it gone.

        A head that waits for a credit ends the call, and the next call
        starts with it. The edge at which the credit arrives is not known,
        but a head that waits was not held at its first compare, and every
        head behind it is compared at least three edges after the last issue
        before the wait, so the outcome does not depend on that edge.
        """
        outcomes = []
        resumed = self.waiting_edge is not None
        if resumed:
            edge = self.waiting_edge + 1
            self.waiting_edge = None
        else:
            gap = 4 if self.cycle == self.last_drain_cycle else 1
            edge = max(self.cycle + COMPARE_EDGE, self.last_compare + gap)
            if self.queue:
                self.last_drain_cycle = self.cycle
        while self.queue:
            line = self.queue[0]
            self.run_filter_timer(edge - 1)
            if self.held(line, edge):
                self.queue.popleft()
                self.pop_edges.append(edge)
                self.count(REG_DUPLICATES)
                outcomes.append((line, "duplicate"))
            elif self.credits < 1:
                self.waiting_edge = edge
                self.last_compare = edge
                break
            else:
                self.queue.popleft()
                self.pop_edges.append(edge)
                self.credits -= 1
                self.count(REG_REQUESTS)
                self.requests.append(line)
                outcomes.append((line, "issued"))
                self.issue_edges[line] = edge
                self.pending_inserts.append((line, edge + 1, edge))
                if self.filter_age:
                    self.aged_with_lines = True
                self.inserted = True
            self.last_compare = edge
            edge += 1
        self.run_filter_timer(max([self.filter_edge] + [at for _, at, _ in self.pending_inserts]))
        self.hidden = [item for item in self.hidden if item[2] >= self.last_compare - 3]
        self.clear_log = [item for item in self.clear_log if item[0] >= self.last_compare - 8]
        return outcomes

    def held(self, line, edge):
        """True when the head compared at an edge is a duplicate."""
        issued = self.issue_edges.get(line)
        if issued is not None and edge - issued <= FILTER_HIDDEN_EDGES:
            return True

        # A repeated line may have been forgotten at an unknown edge.
        if issued is not None and self.aged_with_lines:
            self.phase_sensitive = True

        for evicted, way, issue in self.hidden:
            if evicted != line or self.cleared(way, issue + 1, edge):
                continue
            if edge - issue <= FILTER_HIDDEN_EDGES:
                return True
        return self.filter.contains(line)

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
            if (entry.valid and entry.ptag == ptag and entry.ctag == event.ctag
                    and entry.offset == event.offset):
                owner = way
                break
        if owner is not None:
            entry = entries[owner]
            way = owner
            # Compare all three operations as stored, bits 46:2.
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
LEARNER_WINDOW = (-2, 10)
SAMPLER_WINDOW = (-8, 2)
TRAINING_QUIET = 32
REGISTER_QUIET = 32

# timing that the testbench does not fix: the cycle of record 0 after the
# release of rst_n, and the clk cycles that one register write takes
START_CYCLE_MIN = 128
START_CYCLE_MAX = 400
REGISTER_ACCESS_MIN = 1
REGISTER_ACCESS_MAX = 256
TIMING_SAMPLES = 12


@dataclass(frozen=True)
class Timing:
    """Cycle of record 0 after the release of rst_n, and the clk cycles of each
    register write: one number for all, or a tuple used in turn."""

    start: int = START_CYCLE_MIN
    register: object = REGISTER_ACCESS_MIN

    def access(self, number):
        if isinstance(self.register, int):
            return self.register
        return self.register[number % len(self.register)]


@dataclass
class RunResult:
    """Expected requests, per-fill results and the model after a run."""

    requests: list
    fills: list
    model: CianjurModel
    timing: Timing = None
    trace: list = field(default_factory=list)

    def signature(self):
        """Everything a run decides: requests, registers, each fill, learner and training."""
        registers = tuple(self.model.read_register(address) for address in range(0, 0x100, 4))
        fills = tuple((fill.mshr, fill.pending, fill.recorded, fill.lookup,
                       tuple(way for way, _ in fill.lanes), tuple(fill.outcomes))
                      for fill in self.fills)
        learner = tuple(decision.recorded for decision in self.model.learner_log)
        return (tuple(self.requests), registers, fills, learner,
                tuple(self.model.training_log))


def run_records(records, lanes=LANES, timing=None):
    """Apply records to a fresh model and return a RunResult.

    Raises TimingHazard when the stimulus breaks a gap that the transaction
    view needs: no retired load within LEARNER_WINDOW of a
    recorded fill's valid cycle (-2 to +10); no miss or prefetch hit within
    SAMPLER_WINDOW of a load whose base record is valid, except a prefetch
    hit in that load's own cycle; TRAINING_QUIET cycles after a cycle with
    training events before the next fill or event; REGISTER_QUIET cycles
    without any activity before a register write; and, while EPOCH is not
    0, no such load once an epoch end could have passed. Register writes
    are taken as lasting at most REGISTER_ACCESS_MAX cycles and record 0 as
    coming at most START_CYCLE_MAX cycles after reset.

    The learner's hold and the filter's age are timed exactly, from the
    cycle of record 0 and the register write lengths that ``timing`` gives.
    ``check_timing`` runs the records over a spread of timings.
    """
    timing = timing or Timing()
    model = CianjurModel(lanes, start_cycle=timing.start)
    cycle = 0
    latest_cycle = START_CYCLE_MAX
    epoch_may_have_ended = False
    beats = {}
    fills = []
    writes = 0
    owed = 0
    trace = []
    last_activity = None
    fill_starts = []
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
            model.advance(owed + timing.access(writes))
            owed = 0
            writes += 1
            model.write_register(*record.reg_write)
            if record.reg_write[0] & 0xFC == REG_FILTER_AGE:
                trace.append((model.cycle - timing.start, record.reg_write[1], None))
            latest_cycle += REGISTER_ACCESS_MAX
        cycle += record.idle
        model.advance(owed + record.idle)
        owed = 1
        latest_cycle += record.idle + 1
        if model.epoch and latest_cycle >= model.epoch * 256:
            epoch_may_have_ended = True

        # fill beat
        token = beats.pop(cycle, None)
        if token is not None:
            fill = model.fill_complete(token, line_words(record.fill_data))
            fills.append(fill)
            model.return_all_credits()
            if fill.lines:
                trace.append((model.cycle - timing.start, None, fill.lines))

        # fill start
        if record.fill is not None:
            if last_training is not None and cycle - last_training < TRAINING_QUIET:
                hazard(index, "fill too soon after a training event")
            token = model.fill_capture(record.fill)
            beats[cycle + 2] = token
            fill_starts.append(cycle)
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
                if fill_starts and cycle - fill_starts[-1] < 4:
                    hazard(index, "training event too close to a fill")
                last_training = cycle

        if record.has_traffic() or beats:
            last_activity = cycle
        cycle += 1

    model.advance(owed)
    if beats:
        raise TimingHazard("stimulus ends before a fill's beat")
    model.return_all_credits()
    return RunResult(list(model.requests), fills, model, timing, trace)


def timings(seed=1):
    """Timings to run a stimulus at besides the default.

    The shortest and the longest start and register writes, so every
    learner hold that spans a register write is seen at both ends of its
    range, and a few random mixes.
    """
    generator = random.Random(seed)
    chosen = [Timing(START_CYCLE_MIN, REGISTER_ACCESS_MIN),
              Timing(START_CYCLE_MAX, REGISTER_ACCESS_MAX),
              Timing(START_CYCLE_MIN, REGISTER_ACCESS_MAX),
              Timing(START_CYCLE_MAX, REGISTER_ACCESS_MIN)]
    for _ in range(TIMING_SAMPLES):
        durations = tuple(generator.randint(REGISTER_ACCESS_MIN, REGISTER_ACCESS_MAX)
                          for _ in range(7))
        chosen.append(Timing(generator.randint(START_CYCLE_MIN, START_CYCLE_MAX), durations))
    return chosen


def replay_filter(trace, lanes, start):
    """Requests and head outcomes of a run's filter trace at another start cycle.

    The trace holds every fill's lines and every FILTER_AGE write at its
    cycle after record 0. Nothing but the requests and the REQUESTS and
    DUPLICATES counts depends on the filter, so replaying the trace through
    the queue and filter of a model started at another cycle gives what the
    whole run would give there.
    """
    model = CianjurModel(lanes, start_cycle=start)
    outcomes = []
    for cycle, age, lines in trace:
        model.advance(start + cycle - model.cycle)
        if lines is None:
            model.write_register(REG_FILTER_AGE, age)
            continue
        for line in lines:
            model.enqueue(line, model.cycle + QUEUE_EDGE)
        outcomes.append(tuple(model.drain()))
        model.return_all_credits()
    return tuple(model.requests), tuple(outcomes)


def check_timing(records, lanes=LANES):
    """RunResult at the default timing, after checking that other timings decide the same.

    Every timing of ``timings`` is run in full. A run whose filter may have
    forgotten a line that a later head repeats is also replayed at every
    start cycle over two whole age intervals of the longest FILTER_AGE it
    uses, so at every phase of the interval and with either way cleared
    first. Raises TimingHazard when any of them differs.
    """
    result = run_records(records, lanes)
    expected = result.signature()
    for timing in timings():
        other = run_records(records, lanes, timing)
        if other.signature() != expected:
            raise TimingHazard(f"the outcome changes with the timing: start cycle "
                               f"{timing.start}, register writes {timing.register}")
    if result.model.phase_sensitive:
        filtered = (tuple(result.requests),
                    tuple(tuple(fill.outcomes) for fill in result.fills if fill.lines))
        period = 2 * TIMER_UNIT * result.model.longest_age
        for start in range(START_CYCLE_MIN, START_CYCLE_MIN + period):
            if replay_filter(result.trace, lanes, start) != filtered:
                raise TimingHazard(f"the filter's outcome changes with the phase of the "
                                   f"age interval: start cycle {start}")
    return result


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
