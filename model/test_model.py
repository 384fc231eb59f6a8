# Reference model tests

"""Hand-computed examples for the reference model; run with pytest or directly."""

import contextlib
import dataclasses
import filecmp
import io
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cianjur_model as cm  # noqa: E402
import gen_cases  # noqa: E402
from cianjur_model import (  # noqa: E402
    CLASS_ADDI, CLASS_ANDI, CLASS_LOAD, CLASS_NONE, CLASS_OTHER, CLASS_SH1ADD, CLASS_SH3ADD,
    KIND_ADD, KIND_AND, KIND_SH1ADD, KIND_SH2ADD, KIND_SH3ADD, CianjurModel, Record, Retire,
    TimingHazard, TrainingEvent,
)

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")


def expect_raises(error, function, *args):
    try:
        function(*args)
    except error:
        return
    raise AssertionError(f"{error.__name__} not raised")


# hash, tag and fold

def test_pc_hash():
    # pc[17:2] = 0x159E, pc[33:18] = 0x448D, pc[47:34] = 0x2AF3
    assert cm.pc_hash(0xABCD_1234_5678) == 0x7BE0
    # pc[17:2] and pc[33:18] are both 0x1000
    assert cm.pc_hash(0x4000_4000) == 0x0000
    assert cm.pc_hash(0x4000_4000 + 4 * 0x55) == 0x0055
    # bits above 47 are not part of the PC
    assert cm.pc_hash((1 << 48) | 0xABCD_1234_5678) == 0x7BE0


def test_consumer_tag():
    # h = 0x7BE0: h[4:0] = 0x00, h[9:5] = 0x1F, h[14:10] = 0x1E
    assert cm.consumer_tag(0xABCD_1234_5678) == 0x01
    # h = 0x8000: bit 15 is not folded
    assert cm.consumer_tag(0x2_0000) == 0x00


def test_fold():
    # 0xCDEF ^ 0x89AB ^ 0x4567 ^ 0x0123
    assert cm.fold(0x0123_4567_89AB_CDEF) == 0x0000
    assert cm.fold(0x0000_7F00_0000_1000) == 0x6F00
    assert cm.fold(0xFFFF_0000_0000_0001) == 0xFFFE


def test_sext12():
    assert cm.sext12(0x7FF) == 0x7FF
    assert cm.sext12(0x800) == 0xFFFF_FFFF_F800
    assert cm.sext12(0xFC0) == 0xFFFF_FFFF_FFC0


# chains

def test_chain_add():
    assert cm.evaluate_chain(0x1000, [(KIND_ADD, 0x018)]) == 0x40
    # add of -64
    assert cm.evaluate_chain(0x1000, [(KIND_ADD, 0xFC0)]) == 0x3F


def test_chain_shift_adds():
    # 0x1000 << 1 = 0x2000, + 0x20
    assert cm.evaluate_chain(0x1000, [(KIND_SH1ADD, 0x020)]) == 0x80
    # 0x1000 << 2 = 0x4000, - 0x40
    assert cm.evaluate_chain(0x1000, [(KIND_SH2ADD, 0xFC0)]) == 0xFF
    # 0x100 << 3 = 0x800, + 0x40
    assert cm.evaluate_chain(0x100, [(KIND_SH3ADD, 0x040)]) == 0x21


def test_chain_and():
    # 0x1234 & 0xFFFF_FFFF_FFC0
    assert cm.evaluate_chain(0x1234, [(KIND_AND, 0xFC0)]) == 0x48
    # and with a positive mask keeps only its low bits
    assert cm.evaluate_chain(0x7F12_3456_7FC0, [(KIND_AND, 0x7C0)]) == 0x1F


def test_chain_three_operations_wrap():
    # 0x7F00_0000_1000 << 3 = 0x3_F800_0000_8000, kept to 48 bits: 0xF800_0000_8000,
    # then + 0x40 + 8 + 0x10 = 0xF800_0000_8058
    ops = [(KIND_SH3ADD, 0x40), (KIND_ADD, 8), (KIND_ADD, 0x10)]
    assert cm.evaluate_chain(0x0000_7F00_0000_1000, ops) == 0x3E0_0000_0201


def test_chain_word_bits():
    # bits 63:48 of the producer word take no part
    assert cm.evaluate_chain(0xA5A5_0000_0000_1000, [(KIND_ADD, 0)]) == 0x40
    # 0xFFFF_FFFF_FFC0 + 0x40 wraps to 0
    assert cm.evaluate_chain(0xFFFF_FFFF_FFC0, [(KIND_ADD, 0x40)]) == 0


def test_chain_stops_at_none():
    assert cm.evaluate_chain(0x1000, [(KIND_ADD, 8), (0, 0), (KIND_ADD, 0x100)]) == 0x40
    assert cm.normalize_ops([(KIND_ADD, 8), (6, 0x100)]) == ((KIND_ADD, 8),)
    assert cm.normalize_ops([(7, 1), (KIND_ADD, 8)]) == ()


# correlation entry

def test_entry_encoding():
    word = cm.encode_entry(0x1FF, 0x1F, 7, [(KIND_ADD, 0xFFF)], 3)
    assert word == 0xFFFF_9FFF_0000_0003
    entry = cm.decode_entry(word)
    assert (entry.ptag, entry.ctag, entry.offset, entry.ops, entry.conf) == (
        0x1FF, 0x1F, 7, ((KIND_ADD, 0xFFF),), 3)
    # third operation at bits 16:2
    assert cm.encode_entry(0, 0, 0, [(1, 0), (1, 0), (KIND_AND, 0x001)], 0) == (
        (1 << 44) | (1 << 29) | (5 << 14) | (1 << 2))
    assert not cm.decode_entry(0).valid
    # kind 6 in the first operation reads as none, so the entry is invalid
    assert not cm.decode_entry(6 << 44).valid


# tracker and training events

PRODUCER = 0x0000_5555_0000_1000
CONSUMER = 0x0000_5555_0020_0000
COLD = 0x0000_5555_0030_0000


def trained_model(value=0x0000_7F00_0000_1000, offset=2):
    """Model with a recorded fill of PRODUCER holding value at one word and a hot CONSUMER."""
    model = CianjurModel()
    model.auto_train = False
    for _ in range(4):
        model.miss(63, CONSUMER)
    model.miss(1, PRODUCER)
    words = [0x1111 * (k + 1) for k in range(8)]
    words[offset] = value
    model.fill(1, words)
    return model


def loaded_model():
    """A trained model after PRODUCER's load, with three misses of the load at COLD."""
    model = trained_model()
    model.retire(Retire(PRODUCER, CLASS_LOAD, rd=10, rs1=11, data=0x0000_7F00_0000_1000))
    for _ in range(3):
        model.miss(62, COLD)
    return model


def test_event_from_chain():
    model = trained_model()
    model.retire(Retire(PRODUCER, CLASS_LOAD, rd=10, rs1=11, imm=16,
                        data=0x0000_7F00_0000_1000))
    model.retire(Retire(0x100, CLASS_SH3ADD, rd=12, rs1=10, imm=0x40))
    model.retire(Retire(0x104, CLASS_ADDI, rd=13, rs1=12, imm=8))
    events = model.retire(Retire(CONSUMER, CLASS_LOAD, rd=14, rs1=13, imm=0x10, data=5))
    assert events == [TrainingEvent(cm.pc_hash(PRODUCER), 2,
                                    ((KIND_SH3ADD, 0x40), (KIND_ADD, 8), (KIND_ADD, 0x10)),
                                    cm.consumer_tag(CONSUMER))]


def test_slot1_bypass():
    model = trained_model()
    load = Retire(PRODUCER, CLASS_LOAD, rd=10, rs1=11, data=0x0000_7F00_0000_1000)
    model.retire(load, Retire(0x100, CLASS_ADDI, rd=12, rs1=10, imm=4))
    events = model.retire(Retire(0x104, CLASS_SH1ADD, rd=13, rs1=12, imm=8),
                          Retire(CONSUMER, CLASS_LOAD, rd=14, rs1=13, imm=0))
    assert events[0].ops == ((KIND_ADD, 4), (KIND_SH1ADD, 8), (KIND_ADD, 0))


def test_both_slots_write_one_register():
    model = trained_model()
    model.retire(Retire(PRODUCER, CLASS_LOAD, rd=10, rs1=11, data=0x0000_7F00_0000_1000))
    model.retire(Retire(0x100, CLASS_ADDI, rd=12, rs1=10, imm=4), Retire(0x104, CLASS_OTHER, rd=12))
    assert model.tracker[12] is None
    model.retire(Retire(0x104, CLASS_OTHER, rd=12), Retire(0x100, CLASS_ADDI, rd=12, rs1=10, imm=4))
    assert model.tracker[12].ops == ((KIND_ADD, 4),)


def test_tracker_classes():
    model = trained_model()
    model.retire(Retire(PRODUCER, CLASS_LOAD, rd=10, rs1=11, data=0x0000_7F00_0000_1000))
    record = model.tracker[10]
    assert record == cm.ChainRecord(cm.pc_hash(PRODUCER), 2, ())
    # a store leaves the register that its rd field names
    model.retire(Retire(0x100, CLASS_NONE, rd=10, rs1=10))
    assert model.tracker[10] == record
    # a third operation ends the chain
    model.retire(Retire(0x104, CLASS_ADDI, rd=12, rs1=10, imm=1))
    model.retire(Retire(0x108, CLASS_ANDI, rd=12, rs1=12, imm=2))
    assert len(model.tracker[12].ops) == 2
    model.retire(Retire(0x10C, CLASS_ADDI, rd=12, rs1=12, imm=3))
    assert model.tracker[12] is None
    # x0 never holds a chain and is never written
    model.retire(Retire(0x110, CLASS_ADDI, rd=0, rs1=10, imm=1))
    assert model.tracker[0] is None
    model.retire(Retire(0x114, CLASS_ADDI, rd=13, rs1=0, imm=1))
    assert model.tracker[13] is None
    # a load without a learner match leaves its register invalid
    model.retire(Retire(0x118, CLASS_LOAD, rd=10, rs1=11, data=0x1234_5678_9ABC_DEF0))
    assert model.tracker[10] is None


def test_load_into_x0_trains():
    model = trained_model()
    model.retire(Retire(PRODUCER, CLASS_LOAD, rd=10, rs1=11, data=0x0000_7F00_0000_1000))
    events = model.retire(Retire(CONSUMER, CLASS_LOAD, rd=0, rs1=10, imm=0x20,
                                 data=0x0000_7F00_0000_1000))
    assert events == [TrainingEvent(cm.pc_hash(PRODUCER), 2, ((KIND_ADD, 0x20),),
                                    cm.consumer_tag(CONSUMER))]
    assert model.tracker[0] is None
    # a base of x0 is never valid, even after a write names it
    model.retire(Retire(PRODUCER, CLASS_LOAD, rd=0, rs1=11, data=0x0000_7F00_0000_1000))
    assert model.retire(Retire(CONSUMER, CLASS_LOAD, rd=14, rs1=0)) == []


def test_no_event_when_cold_or_disabled():
    model = loaded_model()
    # a load with three misses is not hot at HOT_THRESH 4
    assert model.retire(Retire(COLD, CLASS_LOAD, rd=14, rs1=10)) == []
    model.write_register(cm.REG_CTRL, 0x1)
    assert model.retire(Retire(CONSUMER, CLASS_LOAD, rd=14, rs1=10)) == []
    assert model.counters[cm.REG_TRAIN_EVENTS] == 0


def test_training_queue():
    model = trained_model()
    model.retire(Retire(PRODUCER, CLASS_LOAD, rd=10, rs1=11, data=0x0000_7F00_0000_1000))
    consumer = Retire(CONSUMER, CLASS_LOAD, rd=14, rs1=10)
    for _ in range(3):
        model.retire(consumer, consumer)
    assert len(model.train_queue) == 4
    assert model.counters[cm.REG_TRAIN_EVENTS] == 4
    assert model.counters[cm.REG_TRAIN_DROPS] == 2
    model.drain_training()
    assert model.counters[cm.REG_TRAIN_WRITES] == 4
    assert model.entries(cm.pc_hash(PRODUCER))[0].conf == 3


def test_training_rules():
    model = CianjurModel()
    key = 0x1234
    ptag = key >> 7
    chain = ((KIND_ADD, 8),)
    other_chain = ((KIND_ADD, 16),)

    # rule 3: a new chain takes the lowest invalid way at confidence 0
    assert model.train(TrainingEvent(key, 1, chain, 5))[1] == 0
    # rule 1: an equal chain gains one, saturating at 3
    for conf in (1, 2, 3, 3):
        model.train(TrainingEvent(key, 1, chain, 5))
        assert model.entries(key)[0].conf == conf
    # rule 2: a different chain of the same tags loses one, then replaces at 0
    for conf in (2, 1, 0):
        model.train(TrainingEvent(key, 1, other_chain, 5))
        assert model.entries(key)[0].conf == conf
        assert model.entries(key)[0].ops == chain
    model.train(TrainingEvent(key, 1, other_chain, 5))
    assert model.entries(key)[0] == cm.Entry(ptag, 5, 1, other_chain, 0)

    # another offset is an entry of its own, and conflicts only with itself
    assert model.train(TrainingEvent(key, 2, other_chain, 5))[1] == 1
    assert model.train(TrainingEvent(key, 2, chain, 5))[1] == 1
    assert model.entries(key)[0] == cm.Entry(ptag, 5, 1, other_chain, 0)
    assert model.entries(key)[1] == cm.Entry(ptag, 5, 2, chain, 0)

    # another consumer tag or producer tag takes a new way
    assert model.train(TrainingEvent(key, 1, chain, 6))[1] == 2
    assert model.train(TrainingEvent(key ^ 0x80, 1, chain, 5))[1] == 3

    # a full set replaces the lowest way of least confidence
    for ctag in (7, 8, 9, 10):
        model.train(TrainingEvent(key, 1, chain, ctag))
    model.train(TrainingEvent(key, 1, other_chain, 5))
    model.train(TrainingEvent(key, 1, chain, 6))
    model.train(TrainingEvent(key, 2, chain, 5))
    confidences = [entry.conf for entry in model.entries(key)]
    assert confidences == [1, 1, 1, 0, 0, 0, 0, 0]
    assert model.train(TrainingEvent(key, 0, chain, 20))[1] == 3
    assert model.counters[cm.REG_TRAIN_WRITES] == 21


def test_training_offsets_of_one_line():
    # a[i]->f: one producer, one consumer, one chain, eight word offsets
    model = CianjurModel()
    key = 0x1234
    chain = ((KIND_ADD, 0x28),)
    for _ in range(2):
        for offset in range(8):
            assert model.train(TrainingEvent(key, offset, chain, 9))[1] == offset
    assert [(entry.offset, entry.conf) for entry in model.entries(key)] == [
        (offset, 1) for offset in range(8)]
    # pc[17:2] is the key
    model.miss(3, key << 2)
    result = model.fill(3, [0x1000 + 0x100 * k for k in range(8)])
    # lanes take ways 0 to 2, the other five matches are dropped
    assert [way for way, _ in result.lanes] == [0, 1, 2]
    assert result.lines == [(0x1028 + 0x100 * k) >> 6 for k in range(3)]
    assert model.counters[cm.REG_LANE_DROPS] == 5


def test_training_compares_stored_fields():
    model = CianjurModel()
    key = 0x1234
    chain = ((KIND_ADD, 8),)
    # a stray immediate behind the none makes the stored chain differ
    stray = cm.encode_entry(key >> 7, 5, 1, [(KIND_ADD, 8), (0, 0x123)], 2)
    model.table[key & 0x7F][0] = stray
    assert cm.decode_entry(stray).ops == chain
    model.train(TrainingEvent(key, 1, chain, 5))
    assert model.entries(key)[0].conf == 1
    model.train(TrainingEvent(key, 1, chain, 5))
    assert model.table[key & 0x7F][0] == stray & ~0x3
    # the replacing word has every unused field zero, so the next event gains
    model.train(TrainingEvent(key, 1, chain, 5))
    assert model.table[key & 0x7F][0] == cm.encode_entry(key >> 7, 5, 1, chain, 0)
    model.train(TrainingEvent(key, 1, chain, 5))
    assert model.entries(key)[0].conf == 1


# sampler

def full_sampler():
    """A sampler with one entry for each hash 0 to 31, entry 0 least recently used."""
    sampler = cm.Sampler()
    for index in range(32):
        sampler.miss(index)
    return sampler


def test_sampler():
    sampler = full_sampler()
    sampler.miss(0)
    sampler.miss(32)
    # entry 1 was least recently used, entry 0 was touched again
    assert sampler.counts(1) is None
    assert sampler.counts(0) == (2, 0)
    assert sampler.counts(32) == (1, 0)
    sampler.prefetch_hit(0)
    sampler.prefetch_hit(99)
    assert sampler.counts(99) is None
    assert sampler.is_hot(0, 3) and not sampler.is_hot(0, 4)
    for _ in range(70):
        sampler.miss(5)
    assert sampler.counts(5) == (63, 0)
    sampler.end_epoch()
    assert sampler.counts(5) == (0, 0)
    assert sampler.is_hot(5, 0) and not sampler.is_hot(77, 0)


def test_sampler_lru_order():
    sampler = full_sampler()
    # a prefetch hit leaves entry 0 the least recently used
    sampler.prefetch_hit(0)
    sampler.miss(32)
    assert sampler.counts(0) is None
    # a new entry is the most recently used, so entry 1 goes next, not 32
    sampler.miss(33)
    assert sampler.counts(1) is None and sampler.counts(32) == (1, 0)


def test_same_cycle_prefetch_hit_not_seen():
    model = loaded_model()
    hit = Retire(COLD, CLASS_LOAD, rd=14, rs1=10, pfhit=1)
    # neither slot sees the prefetch hit of its own cycle
    assert model.retire(hit, hit) == []
    assert model.sampler.counts(cm.pc_hash(COLD)) == (3, 2)
    assert len(model.retire(hit)) == 1


def test_prefetch_hit_makes_hot():
    model = CianjurModel()
    for _ in range(3):
        model.miss(63, CONSUMER)
    assert not model.sampler.is_hot(cm.pc_hash(CONSUMER), 4)
    model.retire(Retire(CONSUMER, CLASS_LOAD, rd=1, rs1=2, pfhit=1))
    assert model.sampler.is_hot(cm.pc_hash(CONSUMER), 4)


def test_epochs():
    model = CianjurModel()
    model.write_register(cm.REG_EPOCH, 1)
    model.miss(1, CONSUMER)
    model.advance(255)
    assert model.sampler.counts(cm.pc_hash(CONSUMER)) == (1, 0)
    model.advance(1)
    assert model.sampler.counts(cm.pc_hash(CONSUMER)) == (0, 0)
    model.write_register(cm.REG_EPOCH, 0)
    model.miss(1, CONSUMER)
    model.advance(1 << 17)
    assert model.sampler.counts(cm.pc_hash(CONSUMER)) == (1, 0)


# offset learner

def test_learner():
    # with no hold, so that the reach is the last eight recorded fills
    model = CianjurModel()
    model.write_register(cm.REG_LEARN_HOLD, 0)
    model.miss(1, PRODUCER)
    model.fill(1, [0, 0, 0x0000_7F00_0000_1000, 0, 0, 0, 0, 0x0000_7F00_0000_1000])
    # lowest word wins, and a zero word matches a zero load
    assert model.learner_match(0x0000_7F00_0000_1000) == (cm.pc_hash(PRODUCER), 2)
    assert model.learner_match(0) == (cm.pc_hash(PRODUCER), 0)
    # the newest record wins
    model.miss(2, CONSUMER)
    model.fill(2, [5, 0x0000_7F00_0000_1000, 0, 0, 0, 0, 0, 0])
    assert model.learner_match(0x0000_7F00_0000_1000) == (cm.pc_hash(CONSUMER), 1)
    # a fill without a pending entry is not recorded
    model.fill(3, [0x4242] * 8)
    assert model.learner_match(0x4242) is None
    # eight newer recorded fills push a record out
    for index in range(7):
        model.miss(10, 0x1000 + 4 * index)
        model.fill(10, [index + 100] * 8)
    assert model.learner_match(0x0000_7F00_0000_1000) == (cm.pc_hash(CONSUMER), 1)
    model.miss(10, 0x2000)
    model.fill(10, [99] * 8)
    assert model.learner_match(0x0000_7F00_0000_1000) is None


# learner hold

def offer(model, cycle, mshr, pc, words):
    """A fill with a pending entry whose beat is at the port in a given cycle."""
    model.advance(cycle - model.cycle)
    model.miss(mshr, pc)
    return model.fill(mshr, words)


def line_of(first):
    return [first + k for k in range(8)]


def recorded_fills(hold, count):
    """A model under LEARN_HOLD hold after count fills one a cycle, each recorded."""
    model = CianjurModel()
    model.write_register(cm.REG_LEARN_HOLD, hold)
    for index in range(count):
        assert offer(model, index, 20 + index % 8, 0x1000 + 4 * index,
                     line_of(0x100 * index)).recorded
    return model


def test_learner_hold():
    model = CianjurModel()
    assert model.read_register(cm.REG_LEARN_HOLD) == 0x80
    key = cm.pc_hash(PRODUCER)

    # the producer, then seven fills 8 cycles apart, take the eight free records
    assert offer(model, 0, 1, PRODUCER, line_of(0x5000)).recorded
    for index in range(7):
        assert offer(model, 8 + 8 * index, 20 + index, 0x1000 + 4 * index,
                     line_of(0x6000 + 0x10 * index)).recorded

    # all eight are held, so fills 64 and 127 cycles after the producer are skipped
    for cycle in (64, 127):
        assert not offer(model, cycle, 30, 0x2000, line_of(0x7000)).recorded
    assert model.counters[cm.REG_LEARN_SKIPS] == 2
    assert model.learner_match(0x7003) is None

    # every held record still matches, the newest first
    assert model.learner_match(0x5003) == (key, 3)
    assert model.learner_match(0x6063) == (cm.pc_hash(0x1000 + 4 * 6), 3)

    # 128 cycles after its write the producer's record is replaced
    assert offer(model, 128, 30, 0x2000, line_of(0x7000)).recorded
    assert model.learner_match(0x5003) is None
    assert model.learner_match(0x7000) == (cm.pc_hash(0x2000), 0)

    # the write position moved on: the next record is free 128 cycles after its own write
    assert not offer(model, 135, 31, 0x2004, line_of(0x7100)).recorded
    assert offer(model, 136, 31, 0x2004, line_of(0x7100)).recorded
    assert model.counters[cm.REG_LEARN_SKIPS] == 3
    assert [decision.age for decision in model.learner_log[-4:]] == [127, 128, 127, 128]


def test_learner_hold_zero_and_one():
    for hold in (0, 1):
        model = recorded_fills(hold, 20)
        assert model.counters[cm.REG_LEARN_SKIPS] == 0
        # the reach is the last eight fills
        assert model.learner_match(0x100 * 12) == (cm.pc_hash(0x1000 + 4 * 12), 0)
        assert model.learner_match(0x100 * 11) is None


def test_learner_hold_taken_at_write():
    model = recorded_fills(2, 8)
    model.write_register(cm.REG_LEARN_HOLD, 255)

    # the records keep the hold of 2 they were written with
    for index in range(8):
        assert offer(model, 20 + index, 20 + index, 0x2000 + 4 * index,
                     line_of(0x4000 + 0x100 * index)).recorded

    # the new records hold 255 cycles
    assert not offer(model, 20 + 254, 30, 0x3000, line_of(0x9000)).recorded
    assert offer(model, 20 + 255, 30, 0x3000, line_of(0x9000)).recorded
    assert model.counters[cm.REG_LEARN_SKIPS] == 1


def test_learner_hold_at_write_position_only():
    # A record written under a longer hold blocks the ring at the write
    # position, though the newer records behind it are free.
    model = recorded_fills(0, 7)
    model.write_register(cm.REG_LEARN_HOLD, 200)
    offer(model, 7, 27, 0x1100, line_of(0x800))
    model.write_register(cm.REG_LEARN_HOLD, 0)
    for index in range(7):
        assert offer(model, 8 + index, 20 + index, 0x2000 + 4 * index,
                     line_of(0x1000 + 0x100 * index)).recorded
    assert not offer(model, 15, 28, 0x3000, line_of(0x9000)).recorded
    assert model.counters[cm.REG_LEARN_SKIPS] == 1


def test_fill_of_a_reused_mshr():
    model = CianjurModel()
    install(model, cm.pc_hash(PRODUCER), 1, 3, [(KIND_ADD, 0)], 1)

    # a load miss and its fill in MSHR 5
    assert offer(model, 0, 5, PRODUCER, line_of(0x4000)).lines == [0x4003 >> 6]
    for index in range(7):
        offer(model, 1 + index, 20 + index, 0x1000 + 4 * index, line_of(0x100 * index))

    # The L2 fills MSHR 5 again for a prefetch. Though all eight records are
    # held, the fill is not offered to the learner, so nothing is skipped.
    decisions = len(model.learner_log)
    model.advance(20)
    result = model.fill(5, line_of(0x9990))
    assert not (result.pending or result.lookup or result.recorded) and result.lines == []
    assert len(model.learner_log) == decisions
    assert model.learner_match(0x9993) is None
    assert model.counters[cm.REG_FILLS] == 9
    assert model.counters[cm.REG_FILLS_SKIPPED] == 1
    assert model.counters[cm.REG_LEARN_SKIPS] == 0
    assert model.requests == [0x4003 >> 6]

    # the next miss allocation serves the next fill
    model.advance(200)
    model.miss(5, PRODUCER)
    assert model.fill(5, line_of(0x8000)).lines == [0x8003 >> 6]


# fill path and lookup

def install(model, key, ctag, offset, ops, conf):
    ways = model.table[key & 0x7F]
    way = ways.index(0)
    ways[way] = cm.encode_entry(key >> 7, ctag, offset, ops, conf)
    return way


def test_lookup_order_and_lane_drops():
    for lanes, chosen, lines in ((3, [1, 3, 0], [2, 4, 1]), (2, [1, 3], [2, 4])):
        model = CianjurModel(lanes)
        key = cm.pc_hash(PRODUCER)
        install(model, key, 1, 0, [(KIND_ADD, 0)], 1)
        install(model, key, 2, 1, [(KIND_ADD, 0)], 2)
        install(model, key ^ 0x80, 3, 2, [(KIND_ADD, 0)], 3)
        install(model, key, 4, 3, [(KIND_ADD, 0)], 2)
        install(model, key, 5, 4, [(KIND_ADD, 0)], 0)
        install(model, key, 6, 5, [(KIND_ADD, 0)], 1)
        model.miss(9, PRODUCER)
        result = model.fill(9, [64 * (k + 1) for k in range(8)])
        # confidence 2 before 1, then the lower way; way 2 has another tag, way 4 is below 1
        assert [way for way, _ in result.lanes] == chosen
        assert [way for way, _ in result.dropped] == [0, 5][lanes - 2:]
        assert result.lines == lines
        assert model.counters[cm.REG_LOOKUP_HITS] == lanes
        assert model.counters[cm.REG_LANE_DROPS] == 4 - lanes


def test_threshold_zero_over_cleared_entries():
    model = CianjurModel()
    model.write_register(cm.REG_CONF_THRESH, 0)
    producer = 0x4000_4000
    assert cm.pc_hash(producer) == 0
    model.miss(1, producer)
    assert model.fill(1, [0] * 8).lanes == []
    install(model, 0, 0, 0, [(KIND_ADD, 0x40)], 0)
    model.miss(1, producer)
    assert model.fill(1, [0x1000] * 8).lines == [0x41]


def test_skipped_fills():
    model = CianjurModel()
    assert not model.fill(4, [0] * 8).lookup
    model.write_register(cm.REG_CTRL, 0x2)
    model.miss(4, PRODUCER)
    assert not model.fill(4, [0x77] * 8).lookup
    # the skipped fill is still recorded by the learner
    assert model.learner_match(0x77) == (cm.pc_hash(PRODUCER), 0)
    assert model.counters[cm.REG_FILLS] == 2
    assert model.counters[cm.REG_FILLS_SKIPPED] == 2


# queue, filter and credits

def test_filter_replacement():
    model = CianjurModel()
    lines = [0x1000 + 64 * k for k in range(3)]
    for line in (lines[0], lines[0], lines[1], lines[2], lines[0], lines[2]):
        model.enqueue(line)
        model.drain()
    assert model.requests == [lines[0], lines[1], lines[2], lines[0]]
    assert model.counters[cm.REG_DUPLICATES] == 2


def test_two_lanes_one_line():
    model = CianjurModel()
    model.enqueue(0x55)
    model.enqueue(0x55)
    assert model.drain() == [(0x55, "issued"), (0x55, "duplicate")]


def filled_set():
    """Model whose filter set 0 holds 0x1000 in way 0, the victim, and 0x1040 in way 1."""
    model = CianjurModel()
    assert model.filter.victim == [0] * cm.FILTER_SETS
    for line in (0x1000, 0x1040):
        model.enqueue(line)
        model.drain()
    assert model.filter.victim[0] == 0
    return model


def test_evicted_line_held_two_compares():
    # 0x1080, issued at edge I, evicts 0x1000, which still reads as held at I + 1 and I + 2
    for heads in ([0x1000], [0x2001, 0x1000], [0x1000, 0x1000]):
        model = filled_set()
        for line in [0x1080] + heads:
            model.enqueue(line)
        outcomes = model.drain()
        assert outcomes[-1] == (0x1000, "duplicate")
        assert not model.filter.contains(0x1000)
        assert model.requests[-1] != 0x1000
    # the heads at I + 3 and later read the insert
    for heads in ([0x2001, 0x2002, 0x1000], [0x2001, 0x2002, 0x2003, 0x1000]):
        model = filled_set()
        for line in [0x1080] + heads:
            model.enqueue(line)
        assert model.drain()[-1] == (0x1000, "issued")
    # a wait right after the issue puts every later head at I + 3 or later
    model = filled_set()
    model.credits = 1
    for line in (0x1080, 0x2001, 0x1000):
        model.enqueue(line)
    assert model.drain() == [(0x1080, "issued")]
    assert model.credit_return(2) == [(0x2001, "issued"), (0x1000, "issued")]
    # a wait one head later ends the window
    model = filled_set()
    model.credits = 1
    for line in (0x1080, 0x1080, 0x2001, 0x1000):
        model.enqueue(line)
    assert model.drain() == [(0x1080, "issued"), (0x1080, "duplicate")]
    assert model.credit_return(2) == [(0x2001, "issued"), (0x1000, "issued")]


def three_chain_model(lanes=cm.LANES):
    """Model whose PRODUCER has chains adding 0 on words 0, 1 and 2, each at confidence 1."""
    model = CianjurModel(lanes)
    for offset in range(3):
        install(model, cm.pc_hash(PRODUCER), offset + 1, offset, [(KIND_ADD, 0)], 1)
    return model


def fill_at(model, cycle, mshr, lines):
    """Fill of PRODUCER whose beat is in a given cycle, with line addresses in words 0 to 2;
    the credits come back at once, as the testbench returns them before they run out."""
    model.advance(cycle - model.cycle)
    model.miss(mshr, PRODUCER)
    result = model.fill(mshr, [line << 6 for line in lines] + [0] * (8 - len(lines)))
    model.return_all_credits()
    return result


def test_close_fills():
    # the heads of a fill one cycle later follow the last head of the first
    model = three_chain_model()
    fill_at(model, 100, 1, [0x2001, 0x2002, 0x2003])
    fill_at(model, 101, 2, [0x3001, 0x3002, 0x3003])
    assert [model.issue_edges[line] for line in (0x2001, 0x2003, 0x3001, 0x3003)] == [
        108, 110, 111, 113]

    # P, issued at 108, evicts E: E as A's third head at 110 is held, and as
    # the first head of a fill three cycles later, at 111, it is not
    for second, outcomes in ((None, ["issued", "issued", "duplicate"]),
                             (103, ["issued", "issued", "issued", "issued"])):
        model = three_chain_model()
        for edge, line in ((20, 0x1000), (21, 0x1040)):
            model.advance(edge - cm.COMPARE_EDGE - model.cycle)
            model.enqueue(line)
            model.drain()
        lines = [0x1080, 0x2001, 0x1000 if second is None else 0x2002]
        outcomes_seen = [outcome for _, outcome in fill_at(model, 100, 1, lines).outcomes]
        if second is not None:
            result = fill_at(model, second, 2, [0x1000, 0x3001, 0x3002])
            outcomes_seen += [outcome for _, outcome in result.outcomes[:1]]
            assert model.issue_edges[0x1000] == 111
        assert outcomes_seen == outcomes, second

    # fills one a cycle, three lines each: the seventh finds 14 entries, since
    # the head compared at its write edge still takes an entry, and drops one
    model = three_chain_model()
    for index in range(7):
        fill_at(model, 100 + index, index, [0x4000 + 3 * index + k for k in range(3)])
    assert model.counters[cm.REG_QUEUE_OVFL] == 1
    assert model.counters[cm.REG_REQUESTS] == 20
    assert 0x4000 + 20 not in model.requests


# filter age

def compare_at(model, edge, *lines):
    """Queue lines so that the first head is compared at an edge; returns the outcomes."""
    model.advance(edge - cm.COMPARE_EDGE - model.cycle)
    for line in lines:
        model.enqueue(line)
    outcomes = model.drain()
    model.return_all_credits()
    return outcomes


def test_filter_age_reset_interval():
    model = CianjurModel()
    assert model.read_register(cm.REG_FILTER_AGE) == 0x10
    compare_at(model, 100, 0x1000)
    compare_at(model, 200, 0x1040)
    model.advance(4095 - model.cycle)
    assert model.filter.contains(0x1000) and model.filter.contains(0x1040)

    # way 0 at the end of the first interval of 4,096 cycles, then way 1
    model.advance(1)
    assert not model.filter.contains(0x1000) and model.filter.contains(0x1040)
    assert model.clear_log == [(4096, 0)]
    model.advance(4096)
    assert not model.filter.contains(0x1040)
    assert model.clear_log == [(4096, 0), (8192, 1)]
    assert model.filter.next_clear == 0


def test_filter_age_writes():
    # a write does not restart the interval
    model = CianjurModel()
    model.advance(300)
    model.write_register(cm.REG_FILTER_AGE, 0xFFFF_FF10)
    assert model.read_register(cm.REG_FILTER_AGE) == 0x10
    model.advance(4096 - 300)
    assert model.clear_log == [(4096, 0)]

    # a value at or below the units already run ends it at the next 256 cycles
    model = CianjurModel()
    model.advance(1000)
    model.write_register(cm.REG_FILTER_AGE, 2)
    model.advance(1600 - 1000)
    assert model.clear_log == [(1024, 0), (1536, 1)]

    # 0 never clears, and the units go on counting
    model = CianjurModel()
    model.write_register(cm.REG_FILTER_AGE, 0)
    model.advance(1 << 17)
    assert model.clear_log == []
    model.write_register(cm.REG_FILTER_AGE, 3)
    model.advance(300)
    assert model.clear_log == [((1 << 17) + 256, 0)]

    # the interval runs from the release of rst_n, not from record 0
    model = CianjurModel(start_cycle=200)
    model.write_register(cm.REG_FILTER_AGE, 1)
    model.advance(56)
    assert model.clear_log == [(256, 0)]


def test_filter_clear_and_insert_at_one_edge():
    # D in set 2, E and F in set 0, the victim pointing to E's way 0
    d_line, e_line, f_line, a_line, x_line = 0x2002, 0x1000, 0x1040, 0x1080, 0x3005
    for age, outcomes in ((1, ["issued", "issued", "issued", "duplicate", "issued", "duplicate"]),
                          (0, ["issued", "issued", "duplicate", "duplicate", "duplicate",
                               "duplicate"])):
        model = CianjurModel()
        model.write_register(cm.REG_FILTER_AGE, age)
        for edge, line in ((20, d_line), (30, e_line), (40, f_line)):
            compare_at(model, edge, line)
        victims = list(model.filter.victim)

        # A, issued at 255, evicts E from way 0 at 256, where way 0 is cleared
        result = compare_at(model, 255, a_line, x_line, e_line, f_line, d_line, a_line)
        assert [outcome for _, outcome in result] == outcomes, age
        if age:
            assert model.clear_log[-1] == (256, 0)
            assert model.filter.victim[2] == victims[2]


def test_filter_in_flight_across_clear():
    # Issued at 254, A is written at 255 and its way cleared at 256. The
    # in-flight comparison holds it for the heads at 255 and 256, and the
    # head at 257 finds it forgotten.
    model = CianjurModel()
    model.write_register(cm.REG_FILTER_AGE, 1)
    result = compare_at(model, 254, 0x1000, 0x1000, 0x1000, 0x1000, 0x1000)
    assert [outcome for _, outcome in result] == [
        "issued", "duplicate", "duplicate", "issued", "duplicate"]

    # issued at 255, it is written at the clearing edge and stays
    model = CianjurModel()
    model.write_register(cm.REG_FILTER_AGE, 1)
    result = compare_at(model, 255, 0x1000, 0x1000, 0x1000, 0x1000)
    assert [outcome for _, outcome in result] == ["issued"] + ["duplicate"] * 3


def test_filter_phase_sensitivity():
    model = CianjurModel()
    model.write_register(cm.REG_FILTER_AGE, 0)
    compare_at(model, 100, 0x1000)
    compare_at(model, 200, 0x1000)
    assert not model.phase_sensitive
    model.write_register(cm.REG_FILTER_AGE, 1)
    compare_at(model, 300, 0x1040)
    assert not model.phase_sensitive
    compare_at(model, 400, 0x1000)
    assert model.phase_sensitive and model.longest_age == 0x10


def test_credits_and_queue_overflow():
    model = CianjurModel()
    for line in range(16):
        model.enqueue(line)
    model.drain()
    assert model.credits == 0
    for line in range(100, 117):
        model.enqueue(line)
    model.drain()
    assert len(model.queue) == 16
    assert model.counters[cm.REG_QUEUE_OVFL] == 1
    # a duplicate head leaves without a credit; the next head waits
    model.queue.appendleft(5)
    assert model.drain() == [(5, "duplicate")]
    assert model.credit_return(2) == [(100, "issued"), (101, "issued")]
    model.queue.clear()
    model.return_all_credits()
    assert model.read_register(cm.REG_STATUS) == 0x00031001
    model.credit_return()
    assert model.read_register(cm.REG_STATUS) == 0x00031003
    model.write_register(cm.REG_STATUS, 0x2)
    assert model.read_register(cm.REG_STATUS) == 0x00031001


def test_dropped_line_not_inserted():
    model = CianjurModel()
    model.credits = 0
    for line in range(17):
        model.enqueue(line)
    assert not model.filter.contains(16)
    model.queue.clear()
    model.return_all_credits()
    model.enqueue(16)
    assert model.drain() == [(16, "issued")]


def test_core_reset_in_mid_traffic():
    # pending entries, learner records, tracker, table, waiting heads, credits and registers
    model = trained_model()
    model.retire(Retire(PRODUCER, CLASS_LOAD, rd=10, rs1=11, data=0x0000_7F00_0000_1000))
    model.miss(7, PRODUCER)
    model.credit_return()
    model.credits = 0
    model.enqueue(0x1234)
    model.drain()
    model.write_register(cm.REG_HOT_THRESH, 9)
    assert model.queue and model.credit_err
    model.reset()
    fresh = CianjurModel()
    for name in ("table", "pending_valid", "learner", "tracker", "requests", "counters"):
        assert getattr(model, name) == getattr(fresh, name), name
    assert not model.queue and model.credits == cm.CREDITS
    assert model.filter.tags == fresh.filter.tags and model.sampler.entries == fresh.sampler.entries
    assert [model.read_register(a) for a in range(0, 0x50, 4)] == [
        fresh.read_register(a) for a in range(0, 0x50, 4)]


# registers

def test_registers():
    model = CianjurModel()
    assert [model.read_register(a) for a in (0x00, 0x04, 0x08, 0x0C, 0x10)] == [
        0x3, 0x1, 0x4, 0x40, 0x00031001]
    model.write_register(0x00, 0xFFFF_FFFC)
    model.write_register(0x06, 0xFFFF_FFFE)
    model.write_register(0x08, 0xFFFF_FFAA)
    model.write_register(0x0C, 0xFFFF_5A5A)
    model.write_register(0x10, 0xFFFF_FFFF)
    assert [model.read_register(a) for a in (0x00, 0x04, 0x0B, 0x0C, 0x10)] == [
        0x0, 0x2, 0x2A, 0x5A5A, 0x00031001]
    model.counters[cm.REG_REQUESTS] = 0xFFFF_FFFF
    model.count(cm.REG_REQUESTS)
    assert model.read_register(cm.REG_REQUESTS) == 0
    model.counters[cm.REG_DUPLICATES] = 7
    model.write_register(0x37, 0x1234)
    assert model.read_register(cm.REG_DUPLICATES) == 0
    model.write_register(0x1C, 0xFFFF_FFFF)
    model.write_register(0xFC, 0xFFFF_FFFF)
    assert model.read_register(0x1C) == 0 and model.read_register(0xFC) == 0
    assert CianjurModel(lanes=2).read_register(0x10) == 0x00021001
    expect_raises(ValueError, CianjurModel, 4)


def test_counter_read_does_not_clear():
    model = CianjurModel()
    model.fill(1, [0] * 8)
    assert [model.read_register(cm.REG_FILLS) for _ in range(3)] == [1, 1, 1]
    model.write_register(cm.REG_FILLS, 0)
    assert model.read_register(cm.REG_FILLS) == 0


# stimulus records

def test_record_layout():
    record = Record(miss=(0x3F, 0xABCD_1234_5678), fill=0x21, fill_data=1 << 511,
                    reg_write=(0xFF, 0x8000_0001), idle=0x1234)
    record.slots[1] = Retire(0xFFFF_FFFF_FFFF, 7, 31, 31, 0xFFF, 0xFFFF_FFFF_FFFF_FFFF, 1)
    word = cm.pack_record(record)
    assert (word >> 278) & 1 and (word >> 279) & 0x3F == 0x3F
    assert (word >> 285) & cm.MASK48 == 0xABCD_1234_5678
    assert (word >> 333) & 1 and (word >> 334) & 0x3F == 0x21
    assert (word >> 851) & 1 and not (word >> 850) & 1
    assert (word >> 852) & 1 and (word >> 853) & 0xFF == 0xFF
    assert (word >> 861) & 0xFFFF_FFFF == 0x8000_0001
    assert word >> 1008 == 0x1234
    # slot 1 fills bits 277:139 exactly
    assert (word >> 139) & ((1 << 139) - 1) == (1 << 139) - 1
    assert word & ((1 << 139) - 1) == 0
    assert (word >> 893) & ((1 << 115) - 1) == 0
    assert cm.unpack_record(word) == record


def test_same_cycle_miss_and_fill():
    words = cm.words_to_beat([0x99] * 8)
    records = [Record(miss=(5, PRODUCER), fill=5), Record(), Record(fill_data=words),
               Record(fill=5, idle=20), Record(), Record(fill_data=words)]
    result = cm.run_records(records)
    # the first fill sees no entry; the miss of the same cycle serves the second
    assert [fill.pending for fill in result.fills] == [False, True]


def trained_case(seed=5):
    """Case whose producer has a chain at confidence 1 on word 0, adding 0x40."""
    case = gen_cases.Case("probe", "probe", seed)
    case.write(cm.REG_EPOCH, 0)
    case.heat(CONSUMER)
    for _ in range(2):
        value = case.pointer(align=64)
        case.miss(1, PRODUCER)
        case.fill(1, case.line(w0=value))
        case.retire(gen_cases.load(PRODUCER, 10, 11, 0, value))
        case.retire(gen_cases.load(CONSUMER, 12, 10, 0x40, case.word()))
    return case


def test_run_records_hazards():
    words = cm.words_to_beat([0] * 8)

    # fills may come one a cycle
    quiet_fills = [Record(fill=1), Record(fill=2), Record(fill_data=words),
                   Record(fill_data=words)]
    assert len(cm.run_records(quiet_fills).fills) == 2
    busy_write = [Record(miss=(1, PRODUCER)), Record(reg_write=(0x04, 0), idle=5)]
    expect_raises(TimingHazard, cm.run_records, busy_write)
    late_beat = [Record(fill=1)]
    expect_raises(TimingHazard, cm.run_records, late_beat)


def test_run_records_same_cycle_prefetch_hit():
    value = 0x0000_7F00_0000_1000
    beat = cm.words_to_beat([value] + [0x1111] * 7)

    def records(miss):
        consumer = Retire(CONSUMER, CLASS_LOAD, rd=14, rs1=10, pfhit=1)
        return [Record(miss=(62, CONSUMER)), Record(miss=(1, PRODUCER)), Record(fill=1),
                Record(), Record(fill_data=beat),
                Record(slots=[Retire(PRODUCER, CLASS_LOAD, rd=10, rs1=11, data=value), None],
                       idle=20),
                Record(slots=[consumer, None], miss=miss, idle=20), Record(idle=40)]

    assert cm.run_records(records(None)).model.sampler.counts(cm.pc_hash(CONSUMER)) == (1, 1)
    expect_raises(TimingHazard, cm.run_records, records((2, CONSUMER)))


def age_records(wait):
    """A line issued under FILTER_AGE 1 and asked for again ``wait`` cycles later."""
    case = trained_case()
    case.write(cm.REG_FILTER_AGE, 1)
    value = case.pointer(align=64)
    for _ in range(2):
        case.miss(1, PRODUCER)
        case.fill(1, case.line(w0=value))
        case.wait(wait)
    return case.records()


def test_timing_check_phase():
    # after two whole intervals every phase forgets the line
    result = cm.check_timing(age_records(2 * 256 + 64))
    assert len(result.requests) == 2 and result.model.phase_sensitive
    # after 300 cycles it depends on the phase and on the way cleared first
    expect_raises(TimingHazard, cm.check_timing, age_records(300))
    # the replay of the trace gives what the whole run gives
    records = age_records(300)
    for start in (128, 200, 300, 400):
        full = cm.run_records(records, timing=cm.Timing(start, cm.REGISTER_ACCESS_MIN))
        replayed = cm.replay_filter(full.trace, cm.LANES, start)
        assert replayed[0] == tuple(full.requests)


def test_timing_check_register_write():
    # eight records under a hold of 200, then a fill past an unknown write length
    def records(hold):
        case = gen_cases.Case("probe", "probe", 3)
        case.write(cm.REG_EPOCH, 0)
        case.write(cm.REG_LEARN_HOLD, hold)
        for index in range(9):
            case.miss(20 + index, 0x1000 + 4 * index)
        for index in range(8):
            case.fill(20 + index, case.line(), spacing=4)
        case.write(cm.REG_CONF_THRESH, 1)
        case.fill(28, case.line(), spacing=4)
        return case.records()

    expect_raises(TimingHazard, cm.check_timing, records(200))
    assert cm.check_timing(records(20)).model.counters[cm.REG_LEARN_SKIPS] == 0


def test_generator_stops_on_hold_edge():
    # the learner_hold case decides two offers at a hold's last cycle on purpose
    case = gen_cases.case_learner_hold()
    case.hold_boundaries = 0
    with tempfile.TemporaryDirectory() as folder:
        expect_raises(gen_cases.CaseMismatch, gen_cases.write_case, case, folder)


# generated cases

def test_cases_match_generator():
    with tempfile.TemporaryDirectory() as folder:
        with contextlib.redirect_stdout(io.StringIO()):
            assert gen_cases.main(["--out", folder]) == 0
        names = sorted(os.listdir(folder))
        assert names == sorted(f"{build.__name__[5:]}.{kind}" for build in gen_cases.CASES
                               for kind in ("stim", "exp"))
        match, mismatch, errors = filecmp.cmpfiles(folder, CASES, names, shallow=False)
        assert mismatch == [] and errors == []


def exp_mismatches(name, lanes=cm.LANES):
    """Mismatches of the model against a committed case, 0 when it agrees."""
    stim = os.path.join(CASES, f"{name}.stim")
    with contextlib.redirect_stdout(io.StringIO()):
        return cm.main([stim, "--exp", os.path.join(CASES, f"{name}.exp"),
                        "--lanes", str(lanes)])


def test_cases_catch_model_faults():
    """Each reading that a case depends on, turned wrong in the model, fails that case."""
    retire, track = CianjurModel.retire, CianjurModel.track
    read, write = CianjurModel.read_register, cm.DuplicateFilter.write
    offer_original, capture = CianjurModel.offer, CianjurModel.fill_capture

    def retire_seeing_hits(self, *slots):
        for slot in slots:
            if slot is not None and slot.op == CLASS_LOAD and slot.pfhit:
                self.sampler.prefetch_hit(cm.pc_hash(slot.pc))
        return retire(self, *[None if slot is None else dataclasses.replace(slot, pfhit=0)
                              for slot in slots])

    def track_without_x0(self, slot, hot, learned):
        return track(self, slot, hot and slot.rd != 0, learned)

    def read_clearing(self, address):
        value = read(self, address)
        if address & 0xFC in self.counters:
            self.counters[address & 0xFC] = 0
        return value

    def write_forgetting(self, line, way):
        write(self, line, way)

    # a record free only one cycle after its hold has run out
    def offer_late(self, key, folds):
        held = self.learner[self.learner_position]
        if held is not None and self.cycle + cm.LEARNER_EDGE - held.edge == held.hold:
            held.hold += 1
        return offer_original(self, key, folds)

    def capture_keeping(self, mshr):
        token = capture(self, mshr)
        self.pending_valid[mshr] = token.pending
        return token

    faults = [("matches", CianjurModel, "retire", retire_seeing_hits),
              ("chains", CianjurModel, "track", track_without_x0),
              ("registers", CianjurModel, "read_register", read_clearing),
              ("dup_filter", cm.DuplicateFilter, "write", write_forgetting),
              ("learner_hold", CianjurModel, "offer", offer_late),
              ("mshr_reuse", CianjurModel, "fill_capture", capture_keeping)]
    for name, owner, attribute, fault in faults:
        assert exp_mismatches(name) == 0
        original = getattr(owner, attribute)
        setattr(owner, attribute, fault)
        try:
            assert exp_mismatches(name) == 1, name
        finally:
            setattr(owner, attribute, original)
    assert exp_mismatches("matches", lanes=2) == 1
    assert exp_mismatches("registers", lanes=2) == 1


def test_filter_window_case_catches_a_shifted_window():
    """A window one edge shorter issues E at I + 2, one edge longer drops E2 at I + 3."""
    assert exp_mismatches("filter_window") == 0
    original = cm.FILTER_HIDDEN_EDGES
    for hidden in (original - 1, original + 1):
        cm.FILTER_HIDDEN_EDGES = hidden
        try:
            result = cm.run_stimulus(os.path.join(CASES, "filter_window.stim"))
            assert exp_mismatches("filter_window") == 1, hidden
        finally:
            cm.FILTER_HIDDEN_EDGES = original
        duplicates = result.model.counters[cm.REG_DUPLICATES]
        assert duplicates == (0 if hidden < original else 2), hidden


def test_new_cases_under_old_rules():
    """The rules before the second review: every offered fill recorded, no
    filter ageing, and one entry per producer and consumer whatever the word
    offset. Each new case but mshr_reuse expects other requests than these
    give; mshr_reuse guards a rule that did not change."""
    train, timer = CianjurModel.train, CianjurModel.run_filter_timer

    def offer_always(self, key, folds):
        self.learner[self.learner_position] = cm.LearnerRecord(key, folds, self.cycle, 0)
        self.learner_position = (self.learner_position + 1) % cm.LEARNER_RECORDS
        return True

    def timer_without_age(self, edge):
        age, self.filter_age = self.filter_age, 0
        try:
            timer(self, edge)
        finally:
            self.filter_age = age

    # Rules 1 and 2 took the way of the producer and consumer tags, and
    # compared the offset with the operations.
    def train_without_offset(self, event):
        ways = self.table[event.key & 0x7F]
        fresh = cm.encode_entry(event.key >> 7, event.ctag, event.offset,
                                cm.normalize_ops(event.ops), 0)
        for way, word in enumerate(ways):
            entry = cm.decode_entry(word)
            if entry.valid and entry.ptag == event.key >> 7 and entry.ctag == event.ctag:
                if (word ^ fresh) & (cm.CHAIN_FIELDS | (0x7 << 47)) == 0:
                    ways[way] = (word & ~0x3) | min(3, entry.conf + 1)
                elif entry.conf:
                    ways[way] = (word & ~0x3) | (entry.conf - 1)
                else:
                    ways[way] = fresh
                self.count(cm.REG_TRAIN_WRITES)
                return event.key & 0x7F, way, ways[way]
        return train(self, event)

    patches = [("offer", offer_always), ("run_filter_timer", timer_without_age),
               ("train", train_without_offset)]
    for name, differs in (("pointer_array", True), ("learner_hold", True),
                          ("filter_age", True), ("mshr_reuse", False)):
        stim = os.path.join(CASES, f"{name}.stim")
        expected, _ = cm.read_exp(os.path.join(CASES, f"{name}.exp"))
        assert cm.run_stimulus(stim).requests == expected
        originals = {attribute: getattr(CianjurModel, attribute) for attribute, _ in patches}
        for attribute, patch in patches:
            setattr(CianjurModel, attribute, patch)
        try:
            old = cm.run_stimulus(stim).requests
        finally:
            for attribute, original in originals.items():
                setattr(CianjurModel, attribute, original)
        assert (old != expected) == differs, name


def test_foreign_way_under_way3_fault():
    """A training engine whose way 3 skips the producer tag and valid bit
    takes way 3 for any event of its consumer tag and offset, and writes the
    event's producer tag there. The foreign_way case expects other requests."""
    train = CianjurModel.train
    consumer_and_offset = 0xFF << 47
    identity = 0x1FFFF << 47

    def train_taking_way3(self, event):
        index = event.key & 0x7F
        ways = self.table[index]
        fresh = cm.encode_entry(event.key >> 7, event.ctag, event.offset,
                                cm.normalize_ops(event.ops), 0)
        owners = [way for way, word in enumerate(ways)
                  if (way == 3 and (word ^ fresh) & consumer_and_offset == 0)
                  or (cm.decode_entry(word).valid and (word ^ fresh) & identity == 0)]
        if not owners or owners[0] != 3 or (ways[3] ^ fresh) & identity == 0:
            return train(self, event)

        # keep the stored chain under the event's tags, as the written entry does
        word, conf = ways[3], ways[3] & 0x3
        kept = (fresh & ~cm.CHAIN_FIELDS) | (word & cm.CHAIN_FIELDS)
        if (word ^ fresh) & cm.CHAIN_FIELDS == 0:
            ways[3] = kept | min(3, conf + 1)
        elif conf:
            ways[3] = kept | (conf - 1)
        else:
            ways[3] = fresh
        self.count(cm.REG_TRAIN_WRITES)
        self.training_log.append((index, 3, ways[3]))
        return index, 3, ways[3]

    stim = os.path.join(CASES, "foreign_way.stim")
    expected, _ = cm.read_exp(os.path.join(CASES, "foreign_way.exp"))
    result = cm.run_stimulus(stim)
    assert result.requests == expected and len(expected) == 2
    ways = result.model.table[result.model.training_log[0][0]]
    assert [cm.decode_entry(word).conf for word in ways[:5]] == [0, 0, 0, 1, 1]
    assert len({cm.decode_entry(word).ptag for word in ways[:5]}) == 5

    CianjurModel.train = train_taking_way3
    try:
        faulty = cm.run_stimulus(stim)
        assert exp_mismatches("foreign_way") == 1
    finally:
        CianjurModel.train = train
    # A's request is lost, and B is used one fill early from A's confidence
    assert faulty.requests != expected
    assert expected[0] not in faulty.requests and faulty.requests[-1] == expected[1]
    ways = faulty.model.table[faulty.model.training_log[0][0]]
    assert not cm.decode_entry(ways[4]).valid
    assert exp_mismatches("foreign_way") == 0


def test_generator_stops_on_wrong_intent():
    case = gen_cases.case_registers()
    case.intended_counters["LANE_DROPS"] += 1
    with tempfile.TemporaryDirectory() as folder:
        expect_raises(gen_cases.CaseMismatch, gen_cases.write_case, case, folder)


def test_exp_check_fails_on_bad_file():
    with tempfile.TemporaryDirectory() as folder:
        stim = os.path.join(CASES, "linked_list.stim")
        exp = os.path.join(folder, "bad.exp")
        with open(os.path.join(CASES, "linked_list.exp")) as handle:
            lines = handle.readlines()
        # change the last bit of the first request
        index = next(i for i, line in enumerate(lines) if line.startswith("01"))
        lines[index] = f"{int(lines[index], 16) ^ 1:016x}\n"
        with open(exp, "w") as handle:
            handle.writelines(lines)
        report = io.StringIO()
        with contextlib.redirect_stdout(report):
            assert cm.main([stim, "--exp", exp]) == 1
            assert cm.main([stim, "--exp", os.path.join(CASES, "linked_list.exp")]) == 0
        assert "FAIL requests differ from request 0" in report.getvalue()


def main():
    # run in the order of the file, as pytest does
    tests = [(name, test) for name, test in globals().items()
             if name.startswith("test_") and callable(test)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
