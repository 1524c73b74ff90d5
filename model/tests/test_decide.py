"""Decide rule tests"""

import random

import pytest

from alb import flow, scoring
from alb.crc import flow_hash
from alb.pathset import Candidate
from alb.pipe import Pipe
from helpers import flows_in_one_bucket, header, lookup_of

LEVELS = [0x40] * 64


def levels_with(**ports):
    levels = list(LEVELS)
    for name, value in ports.items():
        levels[int(name[1:])] = value
    return levels


def decide(pairs, bucket, now, bound=8, tag=0, ordered=True, levels=LEVELS, **flags):
    return flow.decide(lookup_of(pairs, **flags), levels, tag, ordered, bucket, now, bound)


def test_idle_bucket_takes_least_loaded_and_stores_it():
    levels = levels_with(p5=0x10, p9=0x20)
    outcome = decide([(1, 9), (1, 5)], flow.SWEPT, now=100, tag=0x1A3, levels=levels)
    assert outcome == flow.Outcome(False, 5, flow.IDLE, flow.Bucket(True, 5, 0x1A3, 100))


def test_busy_bucket_keeps_a_member_port_and_stores_the_header_tag():
    stored = flow.Bucket(True, 9, 0x055, 95)
    levels = levels_with(p5=0x10, p9=0x20)
    outcome = decide([(1, 9), (1, 5)], stored, now=100, tag=0x1A3, levels=levels)
    assert outcome == flow.Outcome(False, 9, flow.KEEP, flow.Bucket(True, 9, 0x1A3, 100), True)


def test_busy_bucket_with_a_foreign_port_takes_the_fallback():
    stored = flow.Bucket(True, 33, 0x055, 95)
    pairs = [(1, 1), (0, 33), (1, 2), (1, 3)]
    outcome = decide(pairs, stored, now=100, tag=0x001)
    assert outcome == flow.Outcome(False, 2, flow.FALLBACK, flow.Bucket(True, 33, 0x001, 100), True)


def test_an_invalid_candidate_port_is_not_a_member():
    stored = flow.Bucket(True, 7, 0, 99)
    outcome = decide([(0, 7), (1, 8)], stored, now=100)
    assert outcome.rule == flow.FALLBACK and outcome.port == 8


def test_fallback_wraps_from_fifteen_to_zero():
    pairs = [(0, 0)] * 3 + [(1, 30)] + [(0, 0)] * 5 + [(1, 31)] + [(0, 0)] * 6
    stored = flow.Bucket(True, 60, 0, 0)
    assert decide(pairs, stored, now=1, tag=14).port == 30
    assert decide(pairs, stored, now=1, tag=9).port == 31
    assert decide(pairs, stored, now=1, tag=10).port == 30
    assert scoring.fallback(lookup_of(pairs).candidates, 0x1F3) == 3


def test_idle_when_age_exceeds_the_bound():
    stored = flow.Bucket(True, 9, 0, 1000)
    pairs = [(1, 9), (1, 5)]
    levels = levels_with(p5=0x10)
    assert decide(pairs, stored, now=1020, bound=20, levels=levels).rule == flow.KEEP
    assert decide(pairs, stored, now=1021, bound=20, levels=levels).rule == flow.IDLE


def test_bound_has_a_minimum_of_eight():
    assert [flow.effective_bound(value) for value in (0, 1, 7, 8, 9, 0xFFFF)] == [8, 8, 8, 8, 9, 0xFFFF]
    stored = flow.Bucket(True, 9, 0, 0)
    levels = levels_with(p5=0x10)
    for skew_bound, age, rule in ((0, 8, flow.KEEP), (0, 9, flow.IDLE), (3, 8, flow.KEEP), (9, 9, flow.KEEP)):
        bound = flow.effective_bound(skew_bound)
        assert decide([(1, 9), (1, 5)], stored, now=age, bound=bound, levels=levels).rule == rule


def test_age_counts_across_a_wrap_of_the_16_bit_count():
    stored = flow.Bucket(True, 9, 0, 0xFFF0)
    levels = levels_with(p5=0x10)
    assert decide([(1, 9), (1, 5)], stored, now=0x10005, bound=21, levels=levels).rule == flow.KEEP
    assert decide([(1, 9), (1, 5)], stored, now=0x10005, bound=20, levels=levels).rule == flow.IDLE


WRAP = 1 << 16

# idle times at the bound and around one, two and three wraps of the 16-bit count
IDLE_TIMES = sorted({time for bound in (8, 20, 0xFFFF) for time in (bound, bound + 1)} |
                    {wraps * WRAP + offset for wraps in (1, 2, 3) for offset in (-21, -9, -8, -1, 0, 1, 8, 9)})

# where the timestamp sits in the 16-bit count
TIMESTAMPS = [0x20000, 0x20001, 0x27FFF, 0x2FFF0, 0x2FFFE, 0x2FFFF]


@pytest.mark.parametrize("skew_bound", [0, 20, 0xFFFF])
@pytest.mark.parametrize("timestamp", TIMESTAMPS)
def test_bucket_is_idle_exactly_when_more_than_the_bound_has_passed(skew_bound, timestamp):
    bound = flow.effective_bound(skew_bound)
    stored = flow.Bucket(True, 9, 0, timestamp)
    levels = levels_with(p5=0x10)
    for time in IDLE_TIMES:
        outcome = decide([(1, 9), (1, 5)], stored, now=timestamp + time, bound=bound, levels=levels)
        expected = (flow.IDLE, 5) if time > bound else (flow.KEEP, 9)
        assert (outcome.rule, outcome.port) == expected, f"idle for {time} cycles"


@pytest.mark.parametrize("wraps", [1, 2])
def test_a_small_bound_ends_just_inside_and_just_outside_after_wraps(wraps):
    # The last decision comes just before a wrap, and the header 8 or 9 cycles after it.
    levels = levels_with(p5=0x10)
    for timestamp in (wraps * WRAP - 4, wraps * WRAP - 1):
        stored = flow.Bucket(True, 9, 0, timestamp)
        assert decide([(1, 9), (1, 5)], stored, now=timestamp + 8, levels=levels).rule == flow.KEEP
        assert decide([(1, 9), (1, 5)], stored, now=timestamp + 9, levels=levels).rule == flow.IDLE

        # idle for the whole span, less and more than the bound
        for time in (wraps * WRAP - 8, wraps * WRAP - 9, wraps * WRAP + 8, wraps * WRAP + 9):
            assert decide([(1, 9), (1, 5)], stored, now=timestamp + time, levels=levels).rule == flow.IDLE


@pytest.mark.parametrize("wraps", [1, 2])
def test_the_largest_bound_ends_just_inside_and_just_outside_after_wraps(wraps):
    levels = levels_with(p5=0x10)
    for timestamp in (wraps * WRAP - 0xFFFF, wraps * WRAP - 1, wraps * WRAP, wraps * WRAP + 0x7FFF):
        stored = flow.Bucket(True, 9, 0, timestamp)
        assert decide([(1, 9), (1, 5)], stored, now=timestamp + 0xFFFF, bound=0xFFFF, levels=levels).rule == flow.KEEP
        assert decide([(1, 9), (1, 5)], stored, now=timestamp + WRAP, bound=0xFFFF, levels=levels).rule == flow.IDLE
        assert decide([(1, 9), (1, 5)], stored, now=timestamp + 2 * WRAP, bound=0xFFFF, levels=levels).rule == flow.IDLE


def test_a_bucket_written_under_the_largest_bound_becomes_idle_again():
    flow_entry = (0x123, 0x456789)
    for gap, expected in ((0xFFFF, (flow.KEEP, 5)), (0x10000, (flow.IDLE, 6)), (0x2FFFF, (flow.IDLE, 6))):
        pipe = Pipe(0)
        pipe.write(0x04, 0xFFFF)
        pipe.write(0x10, 0x8685)
        pipe.write(0x30, 3)
        first = pipe.decide(header(flow_entry, 3), 40, levels_with(p5=0x10, p6=0x20))
        assert first.port == 5
        later = pipe.decide(header(flow_entry, 3), 40 + gap, levels_with(p5=0x30, p6=0x20))
        assert (later.rule, later.port) == expected, f"gap {gap:#x}"


def test_timestamp_a_wrap_behind_is_idle():
    pipe = Pipe(0)
    pipe.write(0x04, 100)
    pipe.write(0x10, 0x8685)
    pipe.write(0x30, 3)
    flow_entry = (0x123, 0x456789)
    levels = levels_with(p5=0x10, p6=0x20)
    first = pipe.decide(header(flow_entry, 3), 0, levels)
    assert first.port == 5
    later = pipe.decide(header(flow_entry, 3), WRAP + 50, levels_with(p5=0x30, p6=0x20))
    assert (later.rule, later.port) == (flow.IDLE, 6)


def test_a_cycle_before_the_timestamp_is_refused():
    with pytest.raises(ValueError):
        decide([(1, 9)], flow.Bucket(True, 9, 0, 100), now=99)


def test_unordered_header_neither_reads_nor_writes_its_bucket():
    stored = flow.Bucket(True, 9, 0, 99)
    levels = levels_with(p5=0x10)
    assert decide([(1, 9), (1, 5)], stored, now=100, ordered=False, levels=levels) == \
        flow.Outcome(False, 5, flow.UNORDERED, None)

    pipe = Pipe(0)
    pipe.write(0x08, 0x0002)
    pipe.write(0x10, 0x8685)
    pipe.write(0x30, 4)
    flow_entry = (0x321, 0x1234)
    bucket, _ = flow_hash(*flow_entry)
    unordered = pipe.decide(header(flow_entry, 4, message_class=0), 10, levels_with(p5=0x10, p6=0x20))
    assert unordered.rule == flow.UNORDERED and pipe.buckets[bucket] == flow.SWEPT
    ordered = pipe.decide(header(flow_entry, 4, message_class=1), 11, levels_with(p5=0x10, p6=0x20))
    assert ordered.rule == flow.IDLE and pipe.buckets[bucket].valid


def test_no_valid_candidate_gives_dec_err_and_no_write():
    for ordered in (True, False):
        outcome = decide([(0, 5), (0, 9)], flow.SWEPT, now=10, ordered=ordered)
        assert outcome == flow.Outcome(True, 0, flow.ERROR, None)
    busy = flow.Bucket(True, 5, 0, 9)
    assert decide([(0, 5)], busy, now=10).bucket is None


def test_uncorrectable_error_gives_dec_err_even_with_valid_candidates():
    outcome = decide([(1, 5), (1, 9)], flow.SWEPT, now=10, uncorrectable=True)
    assert outcome == flow.Outcome(True, 0, flow.ERROR, None)
    outcome = decide([(1, 5), (1, 9)], flow.SWEPT, now=10, corrected=True)
    assert not outcome.error


def test_ties_go_to_the_lowest_index_xor_tag():
    rng = random.Random(3)
    for _ in range(200):
        pairs = [(rng.random() < 0.7, rng.randrange(64)) for _ in range(16)]
        if not any(valid for valid, _ in pairs):
            continue
        levels = [rng.choice([0x10, 0x20, 0xFF]) for _ in range(64)]
        tag = rng.getrandbits(9)
        best = min((0 if valid else 256) + levels[port] for valid, port in pairs)
        tied = [index for index, (valid, port) in enumerate(pairs)
                if (0 if valid else 256) + levels[port] == best]
        winner = min(tied, key=lambda index: index ^ (tag & 0xF))
        candidates = lookup_of(pairs).candidates
        assert scoring.least_loaded(candidates, levels, tag) == winner


def test_r2_invalid_candidates_never_tie_with_a_saturated_valid_one():
    levels = [0xFE] * 64
    single = [(0, port) for port in range(16)]
    single[9] = (1, 40)
    for tag in range(16):
        assert decide(single, flow.SWEPT, now=0, tag=tag, ordered=False, levels=levels).port == 40

    double = [(0, port) for port in range(16)]
    double[2] = (1, 41)
    double[13] = (1, 42)
    chosen = [decide(double, flow.SWEPT, now=0, tag=tag, ordered=False, levels=levels).port
              for tag in range(16)]
    assert chosen == [41 if 2 ^ tag < 13 ^ tag else 42 for tag in range(16)]
    assert set(chosen) == {41, 42}

    low_invalid = [(0, 0)] * 15 + [(1, 50)]
    levels[0] = 0
    assert decide(low_invalid, flow.SWEPT, now=0, levels=levels).port == 50


def r1_pipe():
    """Pipe with group 1 = {5}, group 2 = {6, 5}, group 3 = {7, 8}, group 4 = {5, 7, 8, 9}."""
    pipe = Pipe(0)
    pipe.write(0x04, 0xFFFF)
    for group, ports in ((1, [5]), (2, [6, 5]), (3, [7, 8]), (4, [5, 7, 8, 9])):
        words = [0, 0, 0, 0]
        for index, port in enumerate(ports):
            words[index // 4] |= (0x80 | port) << (8 * (index % 4))
        for offset, word in zip((0x10, 0x14, 0x18, 0x1C), words):
            pipe.write(offset, word)
        pipe.write(0x30, group)
    return pipe


R1_LEVELS = levels_with(p5=0x80, p6=0x10, p7=0x90, p8=0xA0, p9=0x00)


def test_r1_second_group_in_a_new_bucket_sees_the_first_decision():
    first, second = flows_in_one_bucket(2)
    for gap in range(1, 9):
        pipe = r1_pipe()
        one = pipe.decide(header(first, 1), 100, R1_LEVELS)
        two = pipe.decide(header(second, 2), 100 + gap, R1_LEVELS)
        assert (one.port, one.rule) == (5, flow.IDLE)
        assert (two.port, two.rule) == (5, flow.KEEP)


def test_r1_fallback_is_never_stored_as_the_bucket_port():
    first, second, third = flows_in_one_bucket(3)
    pipe = r1_pipe()
    bucket, _ = flow_hash(*first)
    assert pipe.decide(header(first, 1), 10, R1_LEVELS).port == 5
    fallen = pipe.decide(header(second, 3), 11, R1_LEVELS)
    assert fallen.rule == flow.FALLBACK and fallen.port in (7, 8)
    assert pipe.buckets[bucket].port == 5
    after = pipe.decide(header(third, 4), 12, R1_LEVELS)
    assert (after.port, after.rule) == (5, flow.KEEP)


def test_same_address_keeps_one_port_while_busy():
    rng = random.Random(9)
    pipe = r1_pipe()
    flows = flows_in_one_bucket(4, seed=21)
    cycle = 0
    ports = {}

    # open the bucket on port 5, which every later group holds
    pipe.decide(header(flows[0], 1), cycle, R1_LEVELS)
    for _ in range(300):
        flow_entry = rng.choice(flows)
        group = rng.choice([1, 2, 4])
        cycle += rng.randint(1, 50)
        levels = [rng.randrange(0xFF) for _ in range(64)]
        decision = pipe.decide(header(flow_entry, group), cycle, levels)
        ports.setdefault(flow_entry, set()).add(decision.port)
    assert all(found == {5} for found in ports.values())
