#!/usr/bin/env python3
# Directed cases from the reference model

"""Write tests/cases/NAME.stim and NAME.exp for the directed testbench cases.

Each case is built as a list of clock cycles, packed into stimulus records,
read back from the written file and run through the reference model, which
gives the expected requests and register values. The generator also keeps
its own short account of what each case must produce and stops when the
model disagrees with it.

Gap rules, so that no expected value depends on cycle timing:

* A fill that sends lines to the queue is at least 16 cycles from any other
  fill, so its requests leave the queue before the next fill's requests
  arrive. Fills that send nothing may come one a cycle, and so may fills
  whose heads a case times against each other, since the model follows
  the queue edge by edge.
* A retired load comes at least 13 cycles after the last fill and at least
  9 cycles after the last miss allocation or prefetch hit, so the learner
  and the sampler have seen them. A prefetch hit in the load's own cycle is
  allowed, because the hotness lookup sees the counts from before it.
* Every cycle with a retired load is followed by 40 idle cycles, so a
  training event has been written before the next fill, miss or event.
* A register write follows at least 33 cycles without activity and is
  followed by 8 idle cycles.
* Every case first writes EPOCH to 0, so no epoch ends during it, whatever
  cycle the testbench starts at.

The model's own run checks these gaps again and stops on a breach.

Two rules are timed in cycles: the learner's hold and the filter's age
interval. Records between two register writes are applied one a cycle, so
a hold that ends between two fills with no register write between them is
decided exactly, and a case may test it to the cycle. A register write
takes an unknown number of cycles (taken as 1 to 256), and record 0 comes
an unknown number of cycles after the release of rst_n (taken as 128 to
400), which is also the phase of the age interval. Every case is therefore
run at the shortest and longest of both and at random mixes, and a case
whose filter may forget a line that a later head repeats is also run at
every start cycle over two whole intervals, so at every phase of the
interval and with either way cleared first. The generator stops when any
of these runs decides one fill, learner offer, training write, request or
register value differently. Apart from the cases that test the hold, no
learner offer comes within 8 cycles of a record's hold running out.

Queue overflow and training-queue drops are timing-dependent, so no case
here reaches them and QUEUE_OVFL and TRAIN_DROPS read 0 throughout. A full
request queue needs requests held back for want of credits, and the
testbench returns each credit after +credit_delay cycles, so which line
addresses are dropped depends on that delay. A full training queue needs
events closer together than the gaps above allow. Both are left to the
testbench's directed runs.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cianjur_model import (  # noqa: E402
    CLASS_ADDI, CLASS_ANDI, CLASS_LOAD, CLASS_NONE, CLASS_OTHER, CLASS_SH1ADD,
    CLASS_SH2ADD, CLASS_SH3ADD, END_IDLE, KIND_ADD, KIND_AND, KIND_SH1ADD,
    KIND_SH2ADD, KIND_SH3ADD, MASK64, RECORD_DIGITS, REG_CONF_THRESH, REG_CTRL,
    REG_DUPLICATES, REG_EPOCH, REG_FILLS, REG_FILLS_SKIPPED, REG_FILTER_AGE,
    REG_HOT_THRESH, REG_LANE_DROPS, REG_LEARN_HOLD, REG_LEARN_SKIPS, REG_LOOKUP_HITS,
    REG_STATUS, REG_TRAIN_EVENTS, REGISTER_NAMES, Record, Retire,
    TimingHazard, check_timing, consumer_tag, evaluate_chain, fold, pack_record, pc_hash, read_stim,
    words_to_beat,
)

LANES = 3
HEAT_MSHR = 63
HOT_MISSES = 4
FILL_SPACING = 16
HOLD_MARGIN = 8
RESET_HOLD = 0x80
RESET_AGE_CYCLES = 0x10 * 256
LOAD_AFTER_FILL = 13
LOAD_AFTER_SAMPLER = 9
LOAD_SETTLE = 40
REGISTER_QUIET = 33
REGISTER_SETTLE = 8
MAPPED = sorted(REGISTER_NAMES)
LEARNER_SPAN = 8


class CaseMismatch(Exception):
    """The model's outcome differs from what the case intends."""


# instructions

def load(pc, rd, rs1, imm, data, pfhit=0):
    return Retire(pc, CLASS_LOAD, rd, rs1, imm & 0xFFF, data & MASK64, pfhit)


def alu(pc, op, rd, rs1, imm):
    return Retire(pc, op, rd, rs1, imm & 0xFFF)


def other(pc, rd):
    return Retire(pc, CLASS_OTHER, rd, 0, 0)


def store(pc, rs1, imm, rd=0):
    return Retire(pc, CLASS_NONE, rd, rs1, imm & 0xFFF)


def add(imm):
    return (KIND_ADD, imm & 0xFFF)


class Case:
    """Cycle-by-cycle stimulus of one case, with its intended outcome."""

    def __init__(self, name, summary, seed):
        self.name = name
        self.summary = summary
        self.random = random.Random(seed)
        self.cycles = {}
        self.now = 0
        self.last_activity = None
        self.last_fill = None
        self.last_sampler = None
        self.settle = 0
        self.intended = []
        self.intended_counters = {}
        self.checks = list(MAPPED)
        self.allocated = set()
        self.offered = []
        self.folds = set()
        self.hold_boundaries = 0

    # placement

    def record(self, cycle):
        return self.cycles.setdefault(cycle, Record())

    def wait(self, cycles):
        self.now += cycles

    def advance_to(self, cycle):
        self.now = max(self.now, cycle)

    def mark(self, cycle):
        self.last_activity = cycle if self.last_activity is None else max(self.last_activity, cycle)

    def write(self, address, data):
        """Register write with the quiet time before it in records of its own."""
        self.advance_to(self.settle)
        if self.last_activity is not None:
            self.advance_to(self.last_activity + REGISTER_QUIET + 1)
        if self.now > 0 and self.now - 1 not in self.cycles:
            self.record(self.now - 1)
        self.record(self.now).reg_write = (address, data & 0xFFFFFFFF)
        self.now += 1 + REGISTER_SETTLE

    def miss(self, mshr, pc):
        self.advance_to(self.settle)
        self.record(self.now).miss = (mshr, pc)
        self.mark(self.now)
        self.last_sampler = self.now
        self.allocated.add(mshr)
        self.now += 1

    def heat(self, pc, misses=HOT_MISSES):
        """Miss allocations that make a load hot; their MSHR is never filled."""
        for _ in range(misses):
            self.miss(HEAT_MSHR, pc)

    def fill(self, mshr, words, spacing=FILL_SPACING):
        """Fill start and its beat; ``spacing`` after the last fill start at the least."""
        self.advance_to(self.settle)
        if self.last_fill is not None:
            self.advance_to(self.last_fill + spacing)
        self.record(self.now).fill = mshr
        self.record(self.now + 2).fill_data = words_to_beat(words)
        self.last_fill = self.now
        if mshr in self.allocated:
            self.offered.append(self.now)
            self.allocated.discard(mshr)
        self.mark(self.now + 2)
        self.now += 3 if spacing == FILL_SPACING else 1

    def free_learner(self, hold):
        """Wait until every record that the last eight offered fills wrote has a free hold."""
        if self.offered:
            self.advance_to(max(self.offered[-LEARNER_SPAN:]) + hold + HOLD_MARGIN)

    def retire(self, slot0, slot1=None):
        slots = [slot0, slot1]
        has_load = any(slot is not None and slot.op == CLASS_LOAD for slot in slots)
        self.advance_to(self.settle)
        if has_load:
            if self.last_fill is not None:
                self.advance_to(self.last_fill + LOAD_AFTER_FILL)
            if self.last_sampler is not None:
                self.advance_to(self.last_sampler + LOAD_AFTER_SAMPLER)
        self.record(self.now).slots = slots
        self.mark(self.now)
        if any(slot is not None and slot.pfhit for slot in slots):
            self.last_sampler = self.now
        self.now += 1
        if has_load:
            self.settle = self.now + LOAD_SETTLE

    def run(self, cycles):
        """Retire a list of cycles, each a list of one or two slots."""
        for slots in cycles:
            self.retire(*slots)

    # intended outcome

    def expect(self, *lines):
        self.intended.extend(lines)

    def expect_counters(self, **values):
        for name, value in values.items():
            self.intended_counters[name] = value

    # data

    def word(self):
        return self.random.getrandbits(64)

    def pointer(self, align=8):
        value = 0x00007F0000000000 | self.random.getrandbits(40)
        return value & ~(align - 1)

    def line(self, **placed):
        """Eight random words with some placed: line(w3=value)."""
        words = [self.word() for _ in range(8)]
        for name, value in placed.items():
            words[int(name[1:])] = value & MASK64
        return words

    def unique_line(self, **placed):
        """Like line, with every word's fold new to the case, so that a load of a
        word matches this line only."""
        words = []
        for position in range(8):
            value = placed.get(f"w{position}")
            while value is None or fold(value) in self.folds:
                if value is not None and f"w{position}" in placed:
                    raise CaseMismatch(f"{self.name}: a placed word repeats a fold")
                value = self.word()
            self.folds.add(fold(value))
            words.append(value & MASK64)
        return words

    def unique_pointer(self, align=8):
        """A pointer whose fold is new to the case."""
        while True:
            value = self.pointer(align)
            if fold(value) not in self.folds:
                return value

    def fill_with_pointer(self, mshr, pc, position):
        """Miss and fill of a unique line with a new pointer in word ``position``."""
        value = self.unique_pointer()
        self.miss(mshr, pc)
        self.fill(mshr, self.unique_line(**{f"w{position}": value}))
        return value

    # output

    def records(self):
        result = []
        previous = -1
        for cycle in sorted(self.cycles):
            gap = cycle - previous - 1
            while gap > END_IDLE - 1:
                result.append(Record(idle=END_IDLE - 1))
                gap -= END_IDLE
            record = self.cycles[cycle]
            record.idle = gap
            result.append(record)
            previous = cycle
        return result


# cases

def pc_in(region, index):
    return region + 4 * index


def pick_pcs(region, count, accept=lambda chosen, pc: True):
    """PCs of a code region, each accepted against those chosen before."""
    chosen = []
    index = 0
    while len(chosen) < count:
        pc = pc_in(region, index)
        index += 7
        if accept(chosen, pc):
            chosen.append(pc)
    return chosen


def distinct_ctags(chosen, pc):
    return consumer_tag(pc) not in [consumer_tag(earlier) for earlier in chosen]


def distinct_sets(chosen, pc):
    return (pc_hash(pc) & 0x7F) not in [pc_hash(earlier) & 0x7F for earlier in chosen]


def hot_consumers(case, region, count):
    """Consumer PCs with distinct consumer tags, each made hot."""
    consumers = pick_pcs(region, count, distinct_ctags)
    for consumer in consumers:
        case.heat(consumer)
    return consumers


def fill_and_train(case, mshr, producer, consumers, trained):
    """Miss and fill of a line with a line-aligned pointer in word 0, then the producer's
    load of the pointer and, for each trained k, consumer k's load at offset 8 * k."""
    value = case.pointer(align=64)
    case.miss(mshr, producer)
    case.fill(mshr, case.line(w0=value))
    case.retire(load(producer, 10, 11, 0, value))
    for index in trained:
        case.retire(load(consumers[index], 12 + index, 10, 8 * index, case.word()))
    return value


def case_chains():
    case = Case("chains", "every operation kind, three-operation chains, slot bypass and "
                "chain invalidation, each trained twice and then used by a fill", 0xC1A1)
    case.write(REG_EPOCH, 0)

    producers = pick_pcs(0x0000555500001000, 12, distinct_sets)
    # make producer 2 share the set of producer 1 with another producer tag
    producers[2] = next(pc for pc in (pc_in(0x0000555500041000, i) for i in range(1 << 16))
                        if pc_hash(pc) & 0x7F == pc_hash(producers[1]) & 0x7F
                        and pc_hash(pc) >> 7 != pc_hash(producers[1]) >> 7)
    consumers = hot_consumers(case, 0x0000555500200000, 12)
    others = 0x0000555500300000
    base = 11

    def scenario(index, body, chain, tagged=False):
        producer, consumer = producers[index], consumers[index]
        mshr = 1 + index
        offset = index % 8
        iterations = []
        for _ in range(3):
            value = case.pointer()
            if tagged:
                value |= 0xA5A5 << 48
            iterations.append((value, case.line(**{f"w{offset}": value})))
        for value, words in iterations[:2]:
            case.miss(mshr, producer)
            case.fill(mshr, words)
            case.run(body(load(producer, 10, base, 8 * offset, value), consumer))
        value, words = iterations[2]
        case.miss(mshr, producer)
        case.fill(mshr, words)
        if chain is not None:
            case.expect(evaluate_chain(value, chain))

    # add, the consumer loading into x0
    scenario(0, lambda p, c: [[p], [load(c, 0, 10, 0x18, case.word())]], [add(0x18)])

    # shift-1-add, a store that names the register in between
    scenario(1, lambda p, c: [
        [p],
        [alu(others + 0x10, CLASS_SH1ADD, 13, 10, 0x20)],
        [store(others + 0x14, 13, 0, rd=13)],
        [load(c, 14, 13, -8, case.word())],
    ], [(KIND_SH1ADD, 0x20), add(-8)])

    # shift-2-add, same set as the previous producer
    scenario(2, lambda p, c: [
        [p],
        [alu(others + 0x20, CLASS_SH2ADD, 15, 10, -0x40)],
        [load(c, 16, 15, 0x7F8, case.word())],
    ], [(KIND_SH2ADD, 0xFC0), add(0x7F8)])

    # shift-3-add of 0x40 then add of 8
    scenario(3, lambda p, c: [
        [p],
        [alu(others + 0x30, CLASS_SH3ADD, 17, 10, 0x40)],
        [alu(others + 0x34, CLASS_ADDI, 18, 17, 8)],
        [load(c, 19, 18, 0x10, case.word())],
    ], [(KIND_SH3ADD, 0x40), add(8), add(0x10)])

    # and
    scenario(4, lambda p, c: [
        [p],
        [alu(others + 0x40, CLASS_ANDI, 20, 10, -64)],
        [load(c, 21, 20, 0x30, case.word())],
    ], [(KIND_AND, 0xFC0), add(0x30)])

    # round up to 2 KB over a tagged pointer, both operations in one cycle
    scenario(5, lambda p, c: [
        [p],
        [alu(others + 0x50, CLASS_ADDI, 22, 10, 0x7FF),
         alu(others + 0x54, CLASS_ANDI, 22, 22, -0x800)],
        [load(c, 23, 22, 0x20, case.word())],
    ], [add(0x7FF), (KIND_AND, 0x800), add(0x20)], tagged=True)

    # slot 1 operates on the load of slot 0
    scenario(6, lambda p, c: [
        [p, alu(others + 0x60, CLASS_ADDI, 24, 10, 16)],
        [load(c, 25, 24, 8, case.word())],
    ], [add(16), add(8)])

    # slot 1 loads through the operation of slot 0
    scenario(7, lambda p, c: [
        [p],
        [alu(others + 0x70, CLASS_SH1ADD, 26, 10, 4), load(c, 27, 26, 0, case.word())],
    ], [(KIND_SH1ADD, 4), add(0)])

    # slot 1 writes the register after slot 0's other write
    scenario(8, lambda p, c: [
        [p],
        [other(others + 0x80, 28), alu(others + 0x84, CLASS_ADDI, 28, 10, 8)],
        [load(c, 29, 28, 0, case.word())],
    ], [add(8), add(0)])

    # slot 1's other write ends the chain of slot 0
    scenario(9, lambda p, c: [
        [p],
        [alu(others + 0x90, CLASS_ADDI, 30, 10, 8), other(others + 0x94, 30)],
        [load(c, 31, 30, 0, case.word())],
    ], None)

    # a later other write ends the chain
    scenario(10, lambda p, c: [
        [p],
        [alu(others + 0xA0, CLASS_ADDI, 5, 10, 8)],
        [other(others + 0xA4, 5)],
        [load(c, 6, 5, 0, case.word())],
    ], None)

    # a third operation ends the chain
    scenario(11, lambda p, c: [
        [p],
        [alu(others + 0xB0, CLASS_ADDI, 7, 10, 1)],
        [alu(others + 0xB4, CLASS_ADDI, 7, 7, 2)],
        [alu(others + 0xB8, CLASS_ADDI, 7, 7, 3)],
        [load(c, 8, 7, 0, case.word())],
    ], None)

    case.expect_counters(REQUESTS=9, LOOKUP_HITS=9, TRAIN_EVENTS=18, TRAIN_WRITES=18,
                         FILLS=36, FILLS_SKIPPED=0, DUPLICATES=0, LANE_DROPS=0)
    return case


def case_matches():
    case = Case("matches", "one producer with one to five confident correlations, ranked by "
                "confidence then way, matches beyond three dropped", 0xC1A2)
    case.write(REG_EPOCH, 0)

    producer = 0x0000555510000400
    fields = {2: 0x0000555510000404, 5: 0x0000555510000408, 7: 0x000055551000040C}
    consumers = pick_pcs(0x0000555510100000, 5, distinct_ctags)
    others = 0x0000555510200000
    mshr = 3
    base = 11

    # the chains: (producer word, retire cycles after the producer loads, chain)
    chains = [
        (0, lambda hit: [[load(consumers[0], 14, 10, 0x40, case.word(), hit)]], [add(0x40)]),
        (2, lambda hit: [[alu(others, CLASS_SH3ADD, 15, 12, 8)],
                         [load(consumers[1], 16, 15, 0, case.word(), hit)]],
         [(KIND_SH3ADD, 8), add(0)]),
        (5, lambda hit: [[alu(others + 4, CLASS_ANDI, 17, 13, -64)],
                         [load(consumers[2], 18, 17, 0x100, case.word(), hit)]],
         [(KIND_AND, 0xFC0), add(0x100)]),
        (7, lambda hit: [[alu(others + 8, CLASS_SH2ADD, 19, 9, 0x20)],
                         [load(consumers[3], 20, 19, -0x10, case.word(), hit)]],
         [(KIND_SH2ADD, 0x20), add(-0x10)]),
        (0, lambda hit: [[alu(others + 12, CLASS_ADDI, 21, 10, 0x7F0)],
                         [load(consumers[4], 22, 21, 0x18, case.word(), hit)]],
         [add(0x7F0), add(0x18)]),
    ]
    confidence = {}
    way = {}
    per_fill = []

    def iterate(trained=(), warm=None):
        words = case.line(w0=case.pointer(), w2=case.pointer(), w5=case.pointer(),
                          w7=case.pointer())
        case.miss(mshr, producer)
        case.fill(mshr, words)
        matches = sorted((c for c in confidence if confidence[c] >= 1),
                         key=lambda c: (-confidence[c], way[c]))
        for c in matches[:LANES]:
            case.expect(evaluate_chain(words[chains[c][0]], chains[c][2]))
        per_fill.append(len(matches))
        case.run([[load(producer, 10, base, 0, words[0]),
                   load(fields[2], 12, base, 16, words[2])],
                  [load(fields[5], 13, base, 40, words[5]),
                   load(fields[7], 9, base, 56, words[7])]])
        # a prefetch hit that makes the load hot is not seen in its own cycle
        if warm is not None:
            case.run(chains[warm][1](1))
        for c in trained:
            case.run(chains[c][1](0))
            if c in confidence:
                confidence[c] = min(3, confidence[c] + 1)
            else:
                confidence[c] = 0
                way[c] = len(way)

    for index, consumer in enumerate(consumers):
        case.heat(consumer, HOT_MISSES - 1 if index == 2 else HOT_MISSES)

    for trained, rounds in (((0,), 2), ((), 1), ((1,), 2), ((), 1)):
        for _ in range(rounds):
            iterate(trained)
    iterate(warm=2)
    for trained, rounds in (((2,), 3), ((), 1), ((3,), 2), ((), 1), ((4,), 3), ((), 1),
                            ((1,), 2), ((), 1)):
        for _ in range(rounds):
            iterate(trained)

    if sorted(set(per_fill)) != [0, 1, 2, 3, 4, 5]:
        raise CaseMismatch(f"matches: fills with {sorted(set(per_fill))} matches")
    drops = sum(max(0, count - LANES) for count in per_fill)
    case.expect_counters(LANE_DROPS=drops, TRAIN_EVENTS=14, TRAIN_WRITES=14, TRAIN_DROPS=0,
                         LOOKUP_HITS=len(case.intended), REQUESTS=len(case.intended),
                         DUPLICATES=0)
    return case


def case_threshold0():
    case = Case("threshold0", "CONF_THRESH 0 over cleared entries, then a chain used after "
                "one event, through every threshold and a conflicting chain", 0xC1A3)
    case.write(REG_EPOCH, 0)
    case.write(REG_CONF_THRESH, 0)

    # producers whose keys have producer tag 0, like the cleared words
    region = 0x0000000040004000
    zero_tag = pick_pcs(region, 4, lambda chosen, pc: pc_hash(pc) >> 7 == 0
                        and distinct_sets(chosen, pc))
    tagged = pick_pcs(0x0000666600000000, 1, lambda chosen, pc: pc_hash(pc) >> 7 != 0)[0]
    producer = zero_tag[0]
    field3 = producer + 0x40
    consumer = 0x0000000000020000
    mshr = 5
    base = 11

    # fills over cleared sets send nothing
    for index, pc in enumerate(zero_tag[1:] + [tagged]):
        case.miss(10 + index, pc)
        case.fill(10 + index, case.line())

    case.heat(consumer)
    state = {"chain": None, "conf": None, "thresh": 0}

    # The conflicting chain adds 0x80 instead of 0x40 to the same word, since
    # a chain on another word is an entry of its own.
    def iterate(train=None):
        words = case.line(w1=case.pointer(), w3=case.pointer())
        case.miss(mshr, producer)
        case.fill(mshr, words)
        if state["chain"] is not None and state["conf"] >= state["thresh"]:
            offset, ops = state["chain"]
            case.expect(evaluate_chain(words[offset], ops))
        if train is None:
            return
        case.run([[load(producer, 10, base, 8, words[1]), load(field3, 12, base, 24, words[3])]])
        case.run([[alu(0x0000000000030000, CLASS_ADDI, 13, 10, train)],
                  [load(consumer, 14, 13, 8, case.word())]])
        chain = (1, (add(train), add(8)))
        if state["chain"] is None:
            state["chain"], state["conf"] = chain, 0
        elif state["chain"] == chain:
            state["conf"] = min(3, state["conf"] + 1)
        elif state["conf"] > 0:
            state["conf"] -= 1
        else:
            state["chain"], state["conf"] = chain, 0

    def threshold(value):
        case.write(REG_CONF_THRESH, value)
        state["thresh"] = value

    iterate(train=0x40)
    iterate()
    iterate(train=0x40)
    threshold(2)
    iterate()
    iterate(train=0x40)
    iterate()
    threshold(3)
    iterate()
    iterate(train=0x40)
    iterate()
    iterate(train=0x40)
    iterate(train=0x80)
    iterate()
    threshold(2)
    iterate()
    iterate(train=0x80)
    iterate(train=0x80)
    iterate(train=0x80)
    iterate()
    threshold(0)
    iterate()

    case.expect_counters(TRAIN_EVENTS=9, TRAIN_WRITES=9, FILLS_SKIPPED=0,
                         REQUESTS=len(case.intended), LOOKUP_HITS=len(case.intended))
    return case


def case_learner_reach():
    case = Case("learner_reach", "with LEARN_HOLD 0 a producer retiring after seven newer "
                "recorded fills trains, one after eight does not", 0xC1A4)
    case.write(REG_EPOCH, 0)
    case.write(REG_LEARN_HOLD, 0)

    producers = pick_pcs(0x0000777700000000, 2, distinct_sets)
    consumers = hot_consumers(case, 0x0000777700100000, 2)
    fillers = pick_pcs(0x0000777700200000, 4,
                       lambda chosen, pc: distinct_sets(chosen + producers, pc))
    base = 11

    def iterate(index, newer):
        producer, consumer = producers[index], consumers[index]
        mshr = 1 + index
        value = case.pointer()
        case.miss(mshr, producer)
        case.fill(mshr, case.line(w6=value))
        for count in range(newer):
            case.miss(10 + count, fillers[count % len(fillers)])
            case.fill(10 + count, case.line())
            # fills without a pending entry are not recorded
            if count % 3 == 0:
                case.fill(30 + count, case.line())
        case.run([[load(producer, 10, base, 48, value)],
                  [alu(0x0000777700300000, CLASS_SH2ADD, 12, 10, 0x100)],
                  [load(consumer, 13, 12, 4, case.word())]])

    def use(index):
        value = case.pointer()
        case.miss(1 + index, producers[index])
        case.fill(1 + index, case.line(w6=value))
        return value

    iterate(0, 7)
    iterate(0, 7)
    value = use(0)
    case.expect(evaluate_chain(value, [(KIND_SH2ADD, 0x100), add(4)]))

    iterate(1, 8)
    iterate(1, 8)
    use(1)

    case.expect_counters(TRAIN_EVENTS=2, TRAIN_WRITES=2, REQUESTS=1, LOOKUP_HITS=1,
                         FILLS_SKIPPED=12, LEARN_SKIPS=0, LEARN_HOLD=0)
    return case


def case_linked_list():
    case = Case("linked_list", "A = ld x5,0(x6) allocates, B = ld x6,8(x6) merges, the fill "
                "presents hash(A), trained fills prefetch the next node", 0xC1A5)
    case.write(REG_EPOCH, 0)

    first = 0x0000555520000100
    second = first + 4
    mshr = 7
    nodes = [case.pointer(align=64) for _ in range(42)]

    trained = 0
    for index in range(1, 41):
        words = case.line(w0=case.word(), w1=nodes[index + 1])
        case.miss(mshr, first)
        case.fill(mshr, words)
        if trained >= 2:
            case.expect(nodes[index + 1] >> 6)
        case.retire(load(first, 5, 6, 0, words[0]), load(second, 6, 6, 8, words[1]))
        if index >= HOT_MISSES:
            trained += 1

    case.expect_counters(TRAIN_EVENTS=37, TRAIN_WRITES=37, REQUESTS=35, LOOKUP_HITS=35)
    return case


def case_dup_filter():
    case = Case("dup_filter", "repeated lines dropped as duplicates, two lanes giving one "
                "line, filter replacement with three lines of one set, and an evicted line "
                "still held for the next two heads, with FILTER_AGE and LEARN_HOLD 0", 0xC1A6)
    case.write(REG_EPOCH, 0)

    # Lines are asked for again thousands of cycles later, and the filter
    # sequences fill every 16 cycles, which puts every ninth fill exactly at
    # the end of the reset hold.
    case.write(REG_FILTER_AGE, 0)
    case.write(REG_LEARN_HOLD, 0)

    producer = 0x0000555530000800
    field1 = producer + 4
    consumers = hot_consumers(case, 0x0000555530100000, 3)
    mshr = 4
    base = 11

    # two chains on word 0, trained twice
    for _ in range(2):
        fill_and_train(case, mshr, producer, consumers, (0, 1))

    # three lines of one filter set
    line_x = case.pointer(align=64)
    line_y = line_x + (1 << 12)
    line_z = line_x + (5 << 12)
    for value in (line_x, line_x, line_y, line_z, line_x, line_z, line_y, line_z):
        case.miss(mshr, producer)
        case.fill(mshr, case.line(w0=value))
    case.expect(line_x >> 6, line_y >> 6, line_z >> 6, line_x >> 6, line_y >> 6, line_z >> 6)

    # random picks from seven lines over three sets
    pool = [line_x + (1 << 6) + (k << 12) for k in range(3)]
    pool += [line_x + (2 << 6) + (k << 12) for k in range(3)]
    pool += [line_x + (3 << 6)]
    ways = {}
    duplicates = 0
    for _ in range(48):
        value = case.random.choice(pool)
        case.miss(mshr, producer)
        case.fill(mshr, case.line(w0=value))
        line = value >> 6
        held, victim = ways.setdefault(line & 0x3F, [[], 0])
        if line in held:
            duplicates += 1
            continue
        case.expect(line)
        if len(held) < 2:
            held.append(line)
        else:
            held[victim] = line
            ways[line & 0x3F][1] = 1 - victim

    # a chain on word 1 trained to confidence 2, so it takes lane 0
    for count in range(3):
        value, second = case.pointer(align=64), case.pointer(align=64)
        case.miss(mshr, producer)
        case.fill(mshr, case.line(w0=value, w1=second))
        case.expect(value >> 6)
        duplicates += 1
        if count == 2:
            case.expect(second >> 6)
        case.retire(load(producer, 10, base, 0, value), load(field1, 14, base, 8, second))
        case.retire(load(consumers[2], 15, 14, 0, case.word()))

    # E and F fill a set not used so far, E in the victim way
    used = {line & 0x3F for line in case.intended}
    index, other_index = [index for index in range(64) if index not in used][:2]
    line_e = (case.pointer(align=64) & ~0xFC0) | (index << 6)
    line_f = line_e + (1 << 12)
    line_p = line_e + (2 << 12)
    line_q = (case.pointer(align=64) & ~0xFC0) | (other_index << 6)
    case.miss(mshr, producer)
    case.fill(mshr, case.line(w0=line_f, w1=line_e))
    case.expect(line_e >> 6, line_f >> 6)

    # P evicts E, and both later lanes still read E as held
    case.miss(mshr, producer)
    case.fill(mshr, case.line(w0=line_e, w1=line_p))
    case.expect(line_p >> 6)

    # one fill later E is gone, so it is issued again after Q
    case.miss(mshr, producer)
    case.fill(mshr, case.line(w0=line_e, w1=line_q))
    case.expect(line_q >> 6, line_e >> 6)
    requests = len(case.intended)

    case.expect_counters(REQUESTS=requests, DUPLICATES=10 + 48 + duplicates + 1 + 2 + 1,
                         LOOKUP_HITS=2 * (8 + 48) + 2 + 2 + 3 + 3 * 3, TRAIN_EVENTS=7,
                         TRAIN_WRITES=7, LANE_DROPS=0, LEARN_SKIPS=0)
    return case


def case_registers():
    case = Case("registers", "every register written and read back, counters cleared by "
                "writes and kept by reads, write-1-to-clear, reserved bits and unmapped "
                "addresses", 0xC1A7)
    case.write(REG_EPOCH, 0)

    producer = 0x0000555540000c00
    consumers = hot_consumers(case, 0x0000555540100000, LANES + 1)
    fillers = pick_pcs(0x0000555540200000, 10,
                       lambda chosen, pc: distinct_sets(chosen + [producer], pc))
    mshr = 2

    def iterate(train=tuple(range(LANES + 1))):
        return fill_and_train(case, mshr, producer, consumers, train)

    # fills 4 cycles apart under the reset hold: eight recorded, the rest skipped
    def burst(count):
        for index in range(count):
            case.miss(20 + index, fillers[index])
        for index in range(count):
            case.fill(20 + index, case.line(), spacing=4)
        case.free_learner(RESET_HOLD)

    # traffic for every counter the stimulus can reach
    burst(10)
    iterate()
    iterate()
    value = iterate(train=())
    case.expect(value >> 6)
    case.fill(40, case.line())

    # clear every counter with a different pattern
    patterns = [0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000001,
                0x80000000, 0x0000FFFF, 0xFFFF0000, 0x12345678, 0xEDCBA987, 0x0F0F0F0F]
    for address, pattern in zip(range(REG_FILLS, REG_LEARN_SKIPS + 4, 4), patterns):
        case.write(address, pattern)

    # traffic after the clear, then clears through address aliases
    case.fill(41, case.line())
    burst(9)
    value = iterate(train=())
    case.expect(value >> 6)
    case.write(REG_LOOKUP_HITS | 3, 0)
    case.write(REG_DUPLICATES | 2, 0xFFFFFFFF)
    value = iterate(train=(0,))
    case.expect(value >> 6)

    # TRAIN_EN 0 stops training, PF_EN 0 stops lookups but not training
    case.write(REG_CTRL, 0xFFFFFFFD)
    value = iterate(train=(1,))
    case.expect(value >> 6)
    case.write(REG_CTRL, 0xFFFFFFFE)
    iterate(train=(2,))

    # write patterns, the last of each kept
    case.write(REG_CONF_THRESH, 0xFFFFFFFD)
    case.write(REG_CONF_THRESH | 2, 0xFFFFFFF6)
    case.write(REG_HOT_THRESH, 0xFFFFFF55)
    case.write(REG_HOT_THRESH, 0x12345AAA)
    case.write(REG_EPOCH, 0x00005A3C)
    case.write(REG_EPOCH, 0xFFFFA5C3)
    case.write(REG_FILTER_AGE, 0xFFFFFF00)
    case.write(REG_FILTER_AGE | 1, 0x5A5A5AC3)
    case.write(REG_LEARN_HOLD, 0xFFFFFF01)
    case.write(REG_LEARN_HOLD | 3, 0xA5A5A53C)
    case.write(REG_STATUS, 0xFFFFFFFF)
    for address in (0x1C, 0x4C, 0x80, 0xFC):
        case.write(address, 0xFFFFFFFF)

    case.checks = [address for address in MAPPED if address != REG_FILLS_SKIPPED]
    case.checks += [REG_FILLS_SKIPPED | 3, REG_CTRL | 1, REG_CONF_THRESH | 1,
                    REG_HOT_THRESH | 3, REG_EPOCH | 2, REG_STATUS | 3, REG_FILTER_AGE | 2,
                    REG_LEARN_HOLD | 1, REG_LEARN_SKIPS | 3, 0x1C, 0x4C, 0x80, 0xFC]

    # read every counter a second time, which must find it unchanged
    case.checks += list(range(REG_FILLS, REG_LEARN_SKIPS + 4, 4))
    case.expect_counters(CTRL=0x2, CONF_THRESH=0x2, HOT_THRESH=0x2A, EPOCH=0xA5C3,
                         STATUS=0x00031001, FILTER_AGE=0xC3, LEARN_HOLD=0x3C, FILLS=14,
                         FILLS_SKIPPED=2, LOOKUP_HITS=6, LANE_DROPS=3, REQUESTS=3,
                         DUPLICATES=4, QUEUE_OVFL=0, TRAIN_EVENTS=2, TRAIN_DROPS=0,
                         TRAIN_WRITES=2, LEARN_SKIPS=1)
    return case


def case_mshr_reuse():
    case = Case("mshr_reuse", "a load miss and its fill in MSHR 5, then a second fill of MSHR 5 "
                "without a miss allocation, as for a prefetch of the L2: no lookup and no "
                "learner record", 0xC1A8)
    case.write(REG_EPOCH, 0)

    producer = 0x0000555560000200
    consumer = 0x0000555560100040
    chain = [add(0x10)]
    mshr = 5
    base = 11

    def pair(value, offset):
        case.retire(load(producer, 10, base, 8 * offset, value))
        case.retire(load(consumer, 12, 10, 0x10, case.word()))

    def use():
        case.expect(evaluate_chain(case.fill_with_pointer(mshr, producer, 3), chain))

    case.heat(consumer)

    # the chain on word 3, trained twice
    for _ in range(2):
        pair(case.fill_with_pointer(mshr, producer, 3), 3)

    # a miss and its fill send the request
    use()

    # The L2 fills MSHR 5 again for a prefetch. The fill finds no pending
    # entry, so it sends nothing and is not recorded, and a load of one of its
    # words has no producer: the consumer after it does not train.
    reused, stray = case.unique_pointer(), case.unique_pointer()
    case.fill(mshr, case.unique_line(w3=reused, w6=stray))
    pair(stray, 6)
    pair(reused, 3)

    # the next miss allocation serves the next fill
    use()

    # The old rules give the same result; the case guards the pending valid
    # bit that a fill clears.
    case.expect_counters(FILLS=5, FILLS_SKIPPED=1, REQUESTS=2, LOOKUP_HITS=2, TRAIN_EVENTS=2,
                         TRAIN_WRITES=2, LEARN_SKIPS=0, DUPLICATES=0)
    return case


def case_pointer_array():
    case = Case("pointer_array", "a loop over a[i]->f: one producer PC, eight pointers in a "
                "line, eight entries of one set, offsets 0 to 7, then LANES requests "
                "from one fill", 0xC1A9)
    case.write(REG_EPOCH, 0)

    producer = 0x0000555570000300
    consumer = 0x0000555570000304
    field = 0x28
    chain = [add(field)]
    mshr = 6
    base = 11

    case.heat(consumer)

    # Two passes over a line of a, each training all eight offsets. The
    # second pass retires each pair in one cycle, slot 1 reading slot 0.
    for single_cycle in (False, True):
        pointers = [case.unique_pointer() for _ in range(8)]
        case.miss(mshr, producer)
        case.fill(mshr, case.unique_line(**{f"w{k}": value for k, value in enumerate(pointers)}))
        for offset, value in enumerate(pointers):
            element = load(producer, 10, base, 8 * offset, value)
            follow = load(consumer, 12, 10, field, case.word())
            if single_cycle:
                case.retire(element, follow)
            else:
                case.retire(element)
                case.retire(follow)

    # Each entry is at confidence 1, so the lowest three ways, offsets 0 to
    # 2, take the lanes. The old rules kept one entry for the producer and
    # consumer, which each new offset replaced at confidence 0, so the old
    # design sends nothing here.
    pointers = [case.unique_pointer() for _ in range(8)]
    case.miss(mshr, producer)
    case.fill(mshr, case.unique_line(**{f"w{k}": value for k, value in enumerate(pointers)}))
    for offset in range(LANES):
        case.expect(evaluate_chain(pointers[offset], chain))

    case.expect_counters(TRAIN_EVENTS=16, TRAIN_WRITES=16, LOOKUP_HITS=LANES,
                         LANE_DROPS=8 - LANES, REQUESTS=LANES, DUPLICATES=0, FILLS=3,
                         FILLS_SKIPPED=0, LEARN_SKIPS=0)
    return case


def case_learner_hold():
    case = Case("learner_hold", "a producer retiring after twelve newer fills trains under "
                "the reset LEARN_HOLD and not under LEARN_HOLD 0, the hold's last cycle, "
                "and the hold taken when a record is written", 0xC1AA)
    case.write(REG_EPOCH, 0)

    producers = pick_pcs(0x0000888800000000, 2, distinct_sets)
    consumers = hot_consumers(case, 0x0000888800100000, 2)
    fillers = pick_pcs(0x0000888800200000, 12,
                       lambda chosen, pc: distinct_sets(chosen + producers, pc))
    chain = [add(0x40), add(8)]
    base = 11

    def allocate(count):
        for index in range(count):
            case.miss(20 + index, fillers[index])

    def fills(count, spacing=8):
        for index in range(count):
            case.fill(20 + index, case.unique_line(), spacing=spacing)

    # The producer's fill is followed by twelve fills 8 cycles apart, as
    # when an older load blocks retirement. Seven take the free records and
    # the last five meet the producer's record, at most 96 cycles old.
    def iterate(index, hold):
        producer, consumer = producers[index], consumers[index]
        case.free_learner(hold)
        value = case.unique_pointer()
        case.miss(1 + index, producer)
        allocate(12)
        case.fill(1 + index, case.unique_line(w5=value))
        fills(12)
        case.run([[load(producer, 10, base, 40, value)],
                  [alu(0x0000888800300000, CLASS_ADDI, 12, 10, 0x40)],
                  [load(consumer, 13, 12, 8, case.word())]])

    def use(index, hold):
        case.free_learner(hold)
        return case.fill_with_pointer(1 + index, producers[index], 5)

    # With the reset hold the producer trains and ten fills are skipped. The
    # old rules replaced its record with the eighth newer fill, so the old
    # design sends no request in this case.
    iterate(0, RESET_HOLD)
    iterate(0, RESET_HOLD)
    case.expect(evaluate_chain(use(0, RESET_HOLD), chain))

    # With LEARN_HOLD 0 the eighth newer fill replaces the producer's record
    case.free_learner(RESET_HOLD)
    case.write(REG_LEARN_HOLD, 0)
    iterate(1, 0)
    iterate(1, 0)
    use(1, 0)

    # Eight records written with a hold of 64, 8 cycles apart: a fill 63
    # cycles after the first is skipped, one 64 cycles after it is recorded.
    case.free_learner(0)
    case.write(REG_LEARN_HOLD, 64)
    allocate(10)
    fills(8)
    case.fill(28, case.unique_line(), spacing=7)
    case.fill(29, case.unique_line(), spacing=1)
    case.hold_boundaries = 2

    # Records written with a hold of 2 stay free after LEARN_HOLD is raised
    # to 255, since a record keeps the hold it was written with. The records
    # written after the raise hold 255 cycles, so the ninth fill meets the
    # first of them and is skipped.
    case.free_learner(64)
    case.write(REG_LEARN_HOLD, 2)
    allocate(8)
    fills(8)
    case.write(REG_LEARN_HOLD, 255)
    allocate(9)
    fills(9)

    case.expect_counters(TRAIN_EVENTS=2, TRAIN_WRITES=2, REQUESTS=1, LOOKUP_HITS=1,
                         LEARN_SKIPS=10 + 1 + 1, FILLS_SKIPPED=0, LEARN_HOLD=255)
    return case


def case_filter_age():
    case = Case("filter_age", "lines asked for again after the filter forgot them, under the "
                "reset FILTER_AGE and under FILTER_AGE 1, and held for good under "
                "FILTER_AGE 0", 0xC1AB)
    case.write(REG_EPOCH, 0)

    producer = 0x0000555580000500
    consumers = hot_consumers(case, 0x0000555580100000, 2)
    mshr = 8

    # Two chains on word 0, adding 0 and 8 to a pointer aligned to its line,
    # so each fill sends one line twice. The second is a duplicate through
    # the in-flight comparison, also when a way is cleared between the two.
    for _ in range(2):
        fill_and_train(case, mshr, producer, consumers, (0, 1))

    def ask(value, issued):
        case.miss(mshr, producer)
        case.fill(mshr, case.line(w0=value))
        if issued:
            case.expect(value >> 6)

    # The phase of the age interval against these records is not known, so
    # every line is asked for again only after more than two whole intervals
    # have passed since its insert. Both ways have then been cleared at least
    # once after it, whatever the phase and whichever way is cleared first,
    # so the line is issued again. The old rules held every line for good,
    # so the old design sends 4 of the case's 7 requests.
    line_x = case.pointer(align=64)
    ask(line_x, True)
    case.wait(2 * RESET_AGE_CYCLES + 256)
    ask(line_x, True)

    # FILTER_AGE 1: two lines of one set, in both ways, forgotten 576 cycles later
    case.write(REG_FILTER_AGE, 1)
    line_y = case.pointer(align=64)
    line_z = line_y + (3 << 12)
    ask(line_y, True)
    ask(line_z, True)
    case.wait(2 * 256 + 64)
    ask(line_y, True)
    ask(line_z, True)

    # After 576 idle cycles the filter is empty at any phase, and with
    # FILTER_AGE 0 a line stays held however long it waits.
    case.wait(2 * 256 + 64)
    case.write(REG_FILTER_AGE, 0)
    line_w = case.pointer(align=64)
    ask(line_w, True)
    case.wait(2 * RESET_AGE_CYCLES + 256)
    ask(line_w, False)

    case.expect_counters(REQUESTS=7, DUPLICATES=8 + 1, LOOKUP_HITS=16, TRAIN_EVENTS=4,
                         TRAIN_WRITES=4, FILTER_AGE=0, LEARN_SKIPS=0)
    return case


def case_foreign_way():
    case = Case("foreign_way", "five producers of one set with one consumer, word offset and "
                "chain: the fifth takes a new way and leaves the fourth producer's "
                "equal entry alone", 0xC1AC)
    case.write(REG_EPOCH, 0)

    # P0 to P2, A and B share a set and differ in the producer tag only
    def same_set(chosen, pc):
        if not chosen:
            return True
        return (pc_hash(pc) & 0x7F == pc_hash(chosen[0]) & 0x7F
                and pc_hash(pc) >> 7 not in [pc_hash(earlier) >> 7 for earlier in chosen])

    producers = pick_pcs(0x0000999900000000, 5, same_set)
    consumer = 0x0000999900100040
    chain = [add(0x20), add(8)]
    offset = 4
    base = 11

    def train(index, times):
        for _ in range(times):
            value = case.fill_with_pointer(1 + index, producers[index], offset)
            case.run([[load(producers[index], 10, base, 8 * offset, value)],
                      [alu(0x0000999900200000, CLASS_ADDI, 12, 10, 0x20)],
                      [load(consumer, 13, 12, 8, case.word())]])

    case.heat(consumer)

    # P0 to P2 once each, ways 0 to 2 at confidence 0, then A twice, way 3
    # at confidence 1
    for index in range(3):
        train(index, 1)
    train(3, 2)

    # B's events have A's consumer tag, offset and chain. Rules 1 and 2 need
    # the producer tag as well, so rule 3 writes B into way 4 and way 3 keeps
    # A. A training engine that took way 3 for B would write B's tag over
    # A's entry, and A's fill would then send nothing.
    train(4, 2)

    # A and B each send a request
    for index in (3, 4):
        value = case.fill_with_pointer(1 + index, producers[index], offset)
        case.expect(evaluate_chain(value, chain))

    case.expect_counters(TRAIN_EVENTS=7, TRAIN_WRITES=7, LOOKUP_HITS=2, REQUESTS=2,
                         LANE_DROPS=0, DUPLICATES=0, FILLS=9, FILLS_SKIPPED=0, LEARN_SKIPS=0)
    return case


def case_filter_window():
    case = Case("filter_window", "a line evicted by an insert issued at edge I, compared at "
                "I + 2, the last edge at which it still reads as held, and at I + 3, the first "
                "at which it is gone", 0xC1AD)
    case.write(REG_EPOCH, 0)
    case.write(REG_FILTER_AGE, 0)
    case.write(REG_LEARN_HOLD, 0)

    producer = 0x00005555A0000700
    fields = [producer, producer + 4, producer + 8]
    consumers = hot_consumers(case, 0x00005555A0100000, 3)
    base = 11

    # three chains adding 0 to words 0 to 2, trained twice, so lane k sends word k's line
    for _ in range(2):
        words = case.line(w0=case.pointer(align=64), w1=case.pointer(align=64),
                          w2=case.pointer(align=64))
        case.miss(1, producer)
        case.fill(1, words)
        case.run([[load(fields[0], 10, base, 0, words[0]), load(fields[1], 12, base, 8, words[1])],
                  [load(fields[2], 13, base, 16, words[2])]])
        for index, source in enumerate((10, 12, 13)):
            case.retire(load(consumers[index], 14 + index, source, 0, case.word()))

    # lines of one filter set, and lines of sets of their own
    used = {pc_hash(producer) & 0x3F}
    sets = [index for index in range(1, 64) if index not in used]
    case.random.shuffle(sets)

    def line_in(index, tag=None):
        tag = case.random.getrandbits(30) if tag is None else tag
        return (0x3F << 36) | (tag << 6) | index

    def fill(mshr, lines, spacing=FILL_SPACING):
        case.miss(mshr, producer)
        case.fill(mshr, case.line(**{f"w{k}": line << 6 for k, line in enumerate(lines)}), spacing)

    # E then F fill one set, so E is in the victim way. A's first head P, in
    # that set, is issued at edge I and evicts E at I + 1. E as A's third
    # head is compared at I + 2 and still reads as held.
    line_e, line_f, line_p = (line_in(sets[0], tag) for tag in (0x101, 0x102, 0x103))
    line_r = line_in(sets[1])
    line_x = line_in(sets[2])
    fill(2, [line_e, line_f, line_x])
    case.expect(line_e, line_f, line_x)
    fill(2, [line_p, line_r, line_e])
    case.expect(line_p, line_r)

    # The same in another set, and E2 as the first head of a fill three cycles
    # after A2's, compared at I + 3, when it is gone
    line_e2, line_f2, line_p2 = (line_in(sets[3], tag) for tag in (0x201, 0x202, 0x203))
    others = [line_in(index) for index in sets[4:9]]
    fill(3, [line_e2, line_f2, others[0]])
    case.expect(line_e2, line_f2, others[0])
    case.miss(4, producer)
    fill(3, [line_p2, others[1], others[2]])
    case.expect(line_p2, others[1], others[2])
    case.fill(4, case.line(w0=line_e2 << 6, w1=others[3] << 6, w2=others[4] << 6), spacing=3)
    case.expect(line_e2, others[3], others[4])

    case.expect_counters(REQUESTS=len(case.intended), DUPLICATES=1, LOOKUP_HITS=15,
                         LANE_DROPS=0, TRAIN_EVENTS=6, TRAIN_WRITES=6, FILLS=7,
                         FILLS_SKIPPED=0, QUEUE_OVFL=0)
    return case


CASES = [case_chains, case_matches, case_threshold0, case_learner_reach, case_linked_list,
         case_dup_filter, case_registers, case_mshr_reuse, case_pointer_array, case_learner_hold,
         case_filter_age, case_foreign_way, case_filter_window]


# files

def header(case, kind):
    return [
        f"// {case.name}.{kind}: generated by model/gen_cases.py from the reference model; "
        "do not edit",
        f"// {case.summary}",
        f"// LANES = {LANES}, credits returned by the testbench (default delay)",
    ]


def write_case(case, folder):
    stim_path = os.path.join(folder, f"{case.name}.stim")
    exp_path = os.path.join(folder, f"{case.name}.exp")
    records = case.records()
    with open(stim_path, "w") as handle:
        handle.write("\n".join(header(case, "stim")) + "\n")
        for record in records:
            handle.write(f"{pack_record(record):0{RECORD_DIGITS}x}\n")
        handle.write(f"{pack_record(Record(idle=END_IDLE)):0{RECORD_DIGITS}x}\n")

    # expected values from the file as written, the same at every timing tried
    try:
        result = check_timing(read_stim(stim_path), LANES)
    except TimingHazard as error:
        raise CaseMismatch(f"{case.name}: {error}") from error
    model = result.model
    near = [decision for decision in model.learner_log
            if decision.age is not None and decision.hold > 1
            and abs(decision.age - decision.hold) < HOLD_MARGIN]
    if len(near) != case.hold_boundaries:
        raise CaseMismatch(f"{case.name}: {len(near)} learner offers within {HOLD_MARGIN} "
                           f"cycles of a hold's end, intended {case.hold_boundaries}")
    if result.requests != case.intended:
        raise CaseMismatch(f"{case.name}: the model's requests differ from the intended "
                           f"{len(case.intended)} (model {len(result.requests)})")
    names = {name: address for address, name in REGISTER_NAMES.items()}
    for name, value in case.intended_counters.items():
        actual = model.read_register(names[name])
        if actual != value:
            raise CaseMismatch(f"{case.name}: {name} is {actual:#x} in the model, "
                               f"intended {value:#x}")

    with open(exp_path, "w") as handle:
        handle.write("\n".join(header(case, "exp")) + "\n")
        for line in result.requests:
            handle.write(f"{(0x01 << 56) | line:016x}\n")
        for address in case.checks:
            value = model.read_register(address)
            handle.write(f"{(0x02 << 56) | (address << 40) | value:016x}\n")
        handle.write(f"{0xFF << 56:016x}\n")
    return records, result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the directed cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    for build in CASES:
        case = build()
        try:
            records, result = write_case(case, args.out)
        except CaseMismatch as error:
            print(f"FAIL {error}")
            return 1
        counters = result.model.counters
        size = os.path.getsize(os.path.join(args.out, f"{case.name}.stim"))
        print(f"{case.name}: {len(records)} records ({size // 1024} KB), "
              f"{len(result.requests)} requests, {len(case.checks)} register checks, "
              f"{counters[REG_DUPLICATES]} duplicates, {counters[REG_LANE_DROPS]} lane drops, "
              f"{counters[REG_TRAIN_EVENTS]} training events, "
              f"{counters[REG_LEARN_SKIPS]} learner skips, {result.model.cycle} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
