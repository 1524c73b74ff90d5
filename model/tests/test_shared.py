"""Shared-bucket counter tests"""

import random

import pytest

from alb import flow
from alb.crc import flow_hash, move_hash
from alb.header import Header
from alb.pipe import CNT_SHARED, SHARED_MAXIMUM, Pipe
from alb.top import Top, broadcast_address, pipe_address

LEVELS = [0x40] * 64
LEVELS[5] = 0x10
LEVELS[6] = 0x08
A_GROUP = 1
B_GROUP = 2
F_GROUP = 3
EMPTY_GROUP = 4


def shared_pipe(bound=20, order_mask=0xFFFF):
    """Pipe with groups 1 = {5, 7}, 2 = {5, 6}, 3 = {8, 9}; group 4 is empty. Port 6 is the
    least loaded, so group 2 shows whether it found its bucket busy."""
    pipe = Pipe(0)
    pipe.write(0x04, bound)
    pipe.write(0x08, order_mask)
    for group, ports in ((A_GROUP, [5, 7]), (B_GROUP, [5, 6]), (F_GROUP, [8, 9])):
        word = 0
        for index, port in enumerate(ports):
            word |= (0x80 | port) << (8 * index)
        pipe.write(0x10, word)
        pipe.write(0x30, group)
    return pipe


def two_flows(seed=1, flips=None):
    """Flows A and B of one bucket with different tags."""
    rng = random.Random(seed)
    first = (rng.getrandbits(12), rng.getrandbits(46))
    flips = rng.randrange(1, 0x200) if flips is None else flips
    return first, move_hash(*first, flips << 9)


def run(pipe, steps, start=100):
    """Decide (flow, group, gap, message class) steps; return the decisions."""
    cycle = start
    decisions = []
    for flow_entry, group, gap, message_class in steps:
        cycle += gap
        header = Header(destination=group, source=flow_entry[0], address=flow_entry[1],
                        message_class=message_class)
        decisions.append(pipe.decide(header, cycle, LEVELS))
    return decisions


def read_shared(pipe):
    ok, value = pipe.read(CNT_SHARED)
    assert ok
    return value


def test_move_hash_changes_only_the_chosen_bits():
    rng = random.Random(2)
    for _ in range(100):
        source, address = rng.getrandbits(12), rng.getrandbits(46)
        flips = rng.getrandbits(18)
        moved = move_hash(source, address, flips)
        bucket, tag = flow_hash(source, address)
        moved_bucket, moved_tag = flow_hash(*moved)
        assert (bucket ^ moved_bucket) | ((tag ^ moved_tag) << 9) == flips
        assert moved != (source, address)


def test_r15_one_header_of_a_then_many_of_b_counts_once():
    first, second = two_flows()
    pipe = shared_pipe()
    decisions = run(pipe, [(first, A_GROUP, 1, 0)] + [(second, B_GROUP, 3, 0)] * 10)
    assert [decision.shared for decision in decisions] == [False, True] + [False] * 9
    assert {decision.port for decision in decisions} == {5}
    assert read_shared(pipe) == 1


def test_r15_many_headers_of_b_then_one_of_a_counts_once():
    first, second = two_flows()
    pipe = shared_pipe()
    run(pipe, [(second, B_GROUP, 2, 0)] * 10 + [(first, A_GROUP, 5, 0)])
    assert read_shared(pipe) == 1
    run(pipe, [(second, B_GROUP, 4, 0)], start=125)
    assert read_shared(pipe) == 1


@pytest.mark.parametrize("distance", range(1, 9))
def test_pair_at_every_distance_counts_once(distance):
    first, second = two_flows(seed=distance)
    pipe = shared_pipe(bound=8)
    decisions = run(pipe, [(first, A_GROUP, 1, 0), (second, B_GROUP, distance, 0),
                           (second, B_GROUP, distance, 0), (first, A_GROUP, distance, 0)])
    assert [decision.rule for decision in decisions] == [flow.IDLE] + [flow.KEEP] * 3
    assert [decision.shared for decision in decisions] == [False, True, False, True]
    assert read_shared(pipe) == 2


def test_an_idle_bucket_never_counts_whatever_its_tag():
    first, second = two_flows()
    pipe = shared_pipe(bound=8)
    decisions = run(pipe, [(first, A_GROUP, 1, 0), (second, B_GROUP, 9, 0), (first, A_GROUP, 9, 0)])
    assert [decision.rule for decision in decisions] == [flow.IDLE] * 3
    assert read_shared(pipe) == 0


def test_fallback_writes_back_the_kept_port_with_its_own_tag():
    first, second = two_flows()
    pipe = shared_pipe()
    bucket, _ = flow_hash(*first)
    _, tag_b = flow_hash(*second)
    decisions = run(pipe, [(first, A_GROUP, 1, 0), (second, F_GROUP, 2, 0)])
    assert decisions[1].rule == flow.FALLBACK and decisions[1].port in (8, 9) and decisions[1].shared
    assert pipe.buckets[bucket] == flow.Bucket(True, 5, tag_b, 103)
    decisions = run(pipe, [(second, F_GROUP, 2, 0), (first, A_GROUP, 2, 0)], start=103)
    assert [decision.shared for decision in decisions] == [False, True]
    assert decisions[1].port == 5
    assert read_shared(pipe) == 2


def test_unordered_headers_and_dec_err_neither_count_nor_store_a_tag():
    first, second = two_flows()
    pipe = shared_pipe(order_mask=0x7FFF)
    bucket, tag_a = flow_hash(*first)
    run(pipe, [(first, A_GROUP, 1, 0), (second, B_GROUP, 1, 15), (second, EMPTY_GROUP, 1, 0),
               (second, EMPTY_GROUP, 1, 15)])
    assert pipe.buckets[bucket].tag == tag_a and pipe.buckets[bucket].timestamp == 101
    assert read_shared(pipe) == 0
    assert pipe.count_dec_err == 2
    decisions = run(pipe, [(first, A_GROUP, 1, 0)], start=104)
    assert not decisions[0].shared


@pytest.mark.parametrize("bit", range(9))
def test_every_tag_bit_is_compared(bit):
    first, second = two_flows(seed=bit, flips=1 << bit)
    pipe = shared_pipe()
    run(pipe, [(first, A_GROUP, 1, 0), (second, B_GROUP, 8, 0)])
    assert read_shared(pipe) == 1


def test_addresses_of_equal_hash_look_like_one_flow():
    first = (0x5A5, 0x123456789AB)
    twin = move_hash(*first, 0)
    assert twin != first and flow_hash(*twin) == flow_hash(*first)
    pipe = shared_pipe()
    run(pipe, [(first, A_GROUP, 1, 0), (twin, B_GROUP, 1, 0), (first, A_GROUP, 3, 0)])
    assert read_shared(pipe) == 0


@pytest.mark.parametrize("bound, first_cycle, second_cycle, counts", [
    (20, 0, (1 << 16) + 5, False),
    (20, 0xFFFA, 0x1000E, True),
    (20, 0xFFFA, 0x1000F, False),
    (20, 0x1FFFF, 0x30000, False),
    (0xFFFF, 0, 0xFFFF, True),
    (0xFFFF, 0, 0x10000, False),
    (0xFFFF, 0x8000, 0x17FFF, True),
    (0xFFFF, 0x8000, 0x18000, False),
    (0xFFFF, 0xFFFF, 0x20000, False),
])
def test_event_after_a_wrap_counts_only_within_the_bound(bound, first_cycle, second_cycle, counts):
    first, second = two_flows()
    pipe = shared_pipe(bound=bound)
    run(pipe, [(first, A_GROUP, 0, 0)], start=first_cycle)
    decisions = run(pipe, [(second, B_GROUP, second_cycle - first_cycle, 0)], start=first_cycle)
    assert decisions[0].rule == (flow.KEEP if counts else flow.IDLE)
    assert decisions[0].port == (5 if counts else 6)
    assert decisions[0].shared == counts
    assert read_shared(pipe) == int(counts)


def test_saturates_and_holds_until_read():
    first, second = two_flows()
    pipe = shared_pipe()
    pipe.count_shared = SHARED_MAXIMUM - 1
    run(pipe, [(first, A_GROUP, 1, 0)] + [(second, B_GROUP, 1, 0), (first, A_GROUP, 1, 0)] * 3)
    assert pipe.count_shared == SHARED_MAXIMUM
    assert read_shared(pipe) == 0xFFFFFFFF
    assert read_shared(pipe) == 0
    run(pipe, [(second, B_GROUP, 1, 0)], start=108)
    assert read_shared(pipe) == 1


def test_read_clears_and_a_write_is_a_commit():
    first, second = two_flows()
    top = Top()
    pipe = top.pipes[3]
    for group in (A_GROUP, B_GROUP):
        assert top.write(pipe_address(3, 0x10), 0x85)
        assert top.write(pipe_address(3, 0x30), group)
    run(pipe, [(first, A_GROUP, 1, 0), (second, B_GROUP, 1, 0), (first, A_GROUP, 1, 0)])
    assert pipe.count_shared == 2
    assert top.write(pipe_address(3, 0x10), 0x86)
    assert top.write(pipe_address(3, CNT_SHARED), 9)
    assert pipe.pathsets.lookup(9).candidates[0].port == 6
    assert pipe.count_shared == 2
    assert top.read(broadcast_address(CNT_SHARED)) == (False, 0)
    assert top.read(pipe_address(3, CNT_SHARED)) == (True, 2)
    assert top.read(pipe_address(3, CNT_SHARED)) == (True, 0)


def test_flush_keeps_the_count_and_empties_the_buckets():
    first, second = two_flows()
    pipe = shared_pipe()
    run(pipe, [(first, A_GROUP, 1, 0), (second, B_GROUP, 1, 0)])
    assert pipe.write(0x00, 0x2)
    assert pipe.count_shared == 1
    decisions = run(pipe, [(first, A_GROUP, 1, 0), (second, B_GROUP, 1, 0)], start=102)
    assert [decision.shared for decision in decisions] == [False, True]
    assert decisions[0].rule == flow.IDLE
    assert read_shared(pipe) == 2


def test_reset_clears_the_count():
    first, second = two_flows()
    top = Top()
    pipe = top.pipes[0]
    pipe.count_shared = 77
    top.reset()
    assert top.read(pipe_address(0, CNT_SHARED)) == (True, 0)
    for other in top.pipes:
        assert other.count_shared == 0
