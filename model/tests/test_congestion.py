"""Filter and quantizer tests"""

import random

from alb.congestion import CONG_CTRL_RESET, CongestionFilter, control_fields, filter_step, quantize
from alb.crc import flow_hash
from alb.header import Header
from alb.top import Top, pipe_address


def test_reset_control_fields():
    assert control_fields(CONG_CTRL_RESET) == (2, 0, 0xFF)


def test_gain_one_follows_occupancy():
    average = 0x1234
    for occupancy in (0, 0xFF, 0x80, 0x01):
        average = filter_step(average, occupancy, 0)
        assert average == occupancy << 8


def test_filter_steps_by_hand():
    assert filter_step(0, 0x10, 2) == 0x400
    assert filter_step(0x400, 0x10, 2) == 0x700
    assert filter_step(0xFF00, 0x00, 7) == 0xFF00 - 0x1FE


def test_negative_step_shifts_arithmetically():
    # -257 >>> 2 is -65, where a truncating divide would give -64.
    assert filter_step(0x0101, 0, 2) == 0x0101 - 65
    assert filter_step(3, 0, 2) == 2
    assert filter_step(3, 0, 7) == 2


def test_positive_step_stalls_below_target():
    average = 0
    for _ in range(200):
        average = filter_step(average, 0x10, 2)
    assert average == 0x1000 - 3
    assert quantize(average, 0, 0xFF) == 0x0F


def test_average_stays_within_sixteen_bits():
    rng = random.Random(4)
    for shift in range(8):
        average = 0
        for _ in range(2000):
            average = filter_step(average, rng.choice([0, 0xFF, rng.randrange(256)]), shift)
            assert 0 <= average <= 0xFF00


def test_quantizer_shift_and_saturation():
    assert quantize(0xFF80, 0, 0xFF) == 0xFE
    assert quantize(0xFF80, 2, 0xFF) == 0x3F
    assert quantize(0xFF80, 0, 0x30) == 0x30
    assert quantize(0x2F00, 0, 0x30) == 0x2F
    assert quantize(0x00FF, 0, 0xFF) == 0
    assert quantize(0x8000, 7, 0xFF) == 1


def test_filter_uses_control_fields():
    cong = CongestionFilter(cong_ctrl=(0x20 << 16) | (1 << 8) | 0)
    cong.sample([0xFE] + [0x11] * 63)
    assert cong.levels()[:2] == [0x20, 0x08]


def alignment_top():
    top = Top()
    top.write(0x1000, 0x00FF0000)
    for pipe in range(8):
        for offset, word in ((0x10, 0x8483), (0x30, 7)):
            top.write(pipe_address(pipe, offset), word)
    return top


def test_inner_slices_see_a_sample_one_cycle_before_outer_ones():
    # Ports 3 and 4 swap places at edge 5.
    before = [0x40] * 64
    before[3], before[4] = 0x10, 0x20
    after = list(before)
    after[3], after[4] = 0x20, 0x10
    occupancy = [before] * 5 + [after]
    group_header = Header(destination=7, source=1, address=2, message_class=0)
    top = alignment_top()
    top.write(0x1300 + 0x08, 0)
    headers = [(pipe, cycle, group_header) for pipe in range(8) for cycle in (4, 5, 6)]
    decisions = top.run(headers, occupancy)
    ports = {(decision.pipe, decision.cycle): decision.port for decision in decisions}
    for pipe in range(8):
        inner = pipe // 2 in (1, 2)
        assert ports[(pipe, 4)] == 3
        assert ports[(pipe, 5)] == (4 if inner else 3)
        assert ports[(pipe, 6)] == 4


def test_first_edge_after_reset_uses_the_reset_state_in_outer_slices():
    # Port 3 is the least loaded from edge 0 on; the reset state ties ports 3
    # and 4, and an odd tag breaks that tie towards candidate 1, port 4.
    occupancy = [[0x80] * 3 + [0x00] + [0x80] * 60]
    top = alignment_top()
    top.write(0x1300 + 0x08, 0)
    address = next(value for value in range(1, 100) if flow_hash(1, value)[1] & 1)
    group_header = Header(destination=7, source=1, address=address, message_class=0)
    decisions = top.run([(0, 0, group_header), (2, 0, group_header)], occupancy)
    assert [decision.port for decision in decisions] == [4, 3]
