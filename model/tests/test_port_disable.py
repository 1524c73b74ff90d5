"""Port-disable tests"""

from alb import flow
from alb.congestion import CongestionFilter, quantize
from alb.crc import flow_hash
from alb.header import Header
from alb.pipe import CNT_DEC_ERR
from alb.top import PORT_DISABLE_HI, PORT_DISABLE_LO, Top, pipe_address
from helpers import flows_in_one_bucket, header, lookup_of

UNITY_GAIN = 0x00FF0000


def levels_with(disabled=(), **ports):
    """Quantizer output for occupancy 0x40 but on the named ports, at unity gain."""
    occupancy = [0x40] * 64
    for name, value in ports.items():
        occupancy[int(name[1:])] = value
    cong = CongestionFilter(cong_ctrl=UNITY_GAIN)
    cong.sample(occupancy)
    return cong.levels(disabled=sum(1 << port for port in disabled))


def decide(pairs, bucket, now, levels, bound=8, tag=0, ordered=True):
    return flow.decide(lookup_of(pairs), levels, tag, ordered, bucket, now, bound)


def load(top, pipe, group, ports):
    words = [0, 0, 0, 0]
    for index, port in enumerate(ports):
        if port is not None:
            words[index // 4] |= (0x80 | port) << (8 * (index % 4))
    for offset, word in zip((0x10, 0x14, 0x18, 0x1C), words):
        top.write(pipe_address(pipe, offset), word)
    top.write(pipe_address(pipe, 0x30), group)


# registers

def test_mask_registers_reset_to_zero_and_read_back():
    top = Top()
    assert top.read(PORT_DISABLE_LO) == (True, 0)
    assert top.read(PORT_DISABLE_HI) == (True, 0)
    assert top.write(PORT_DISABLE_LO, 0x8000_0001)
    assert top.write(PORT_DISABLE_HI, 0xFFFF_FFFF)
    assert top.read(PORT_DISABLE_LO) == (True, 0x8000_0001)
    assert top.read(PORT_DISABLE_HI) == (True, 0xFFFF_FFFF)
    assert top.port_disable == 0xFFFF_FFFF_8000_0001
    assert top.write(PORT_DISABLE_HI, 0x0000_0004)
    assert top.port_disable == 0x0000_0004_8000_0001


def test_core_reset_clears_the_mask():
    top = Top()
    top.write(PORT_DISABLE_LO, 0x10)
    top.write(PORT_DISABLE_HI, 0x20)
    top.reset()
    assert top.read(PORT_DISABLE_LO) == (True, 0)
    assert top.read(PORT_DISABLE_HI) == (True, 0)


# level code and clamp

def test_enabled_levels_saturate_at_0xfe():
    assert quantize(0xFF00, 0, 0xFF) == 0xFE
    assert quantize(0xFE80, 0, 0xFF) == 0xFE
    assert quantize(0xFD00, 0, 0xFF) == 0xFD
    assert quantize(0xFF00, 0, 0x30) == 0x30
    assert quantize(0xFF00, 1, 0xFF) == 0x7F


def test_disabled_port_is_sent_as_0xff():
    cong = CongestionFilter(cong_ctrl=UNITY_GAIN)
    cong.sample([0xFF] * 32 + [0x00] * 32)
    levels = cong.levels(disabled=(1 << 40) | (1 << 3))
    assert levels[3] == 0xFF and levels[40] == 0xFF
    assert levels[4] == 0xFE and levels[41] == 0x00
    assert levels.count(0xFF) == 2


def test_full_occupancy_no_longer_beats_0xfe():
    # Ports at occupancy 0xFE and 0xFF tie at 0xFE, so the tie-break picks.
    cong = CongestionFilter(cong_ctrl=UNITY_GAIN)
    occupancy = [0x40] * 64
    occupancy[10], occupancy[11] = 0xFF, 0xFE
    cong.sample(occupancy)
    pairs = [(1, 11), (1, 10)]
    assert decide(pairs, flow.SWEPT, 0, cong.levels(), tag=1, ordered=False).port == 10
    assert decide(pairs, flow.SWEPT, 0, cong.levels(), tag=0, ordered=False).port == 11


# decide rule

def test_least_loaded_skips_a_disabled_port():
    levels = levels_with(disabled=[5], p5=0x00, p9=0x30, p7=0x20)
    outcome = decide([(1, 9), (1, 5), (1, 7)], flow.SWEPT, 100, levels, tag=0x1A3)
    assert outcome == flow.Outcome(False, 7, flow.IDLE, flow.Bucket(True, 7, 0x1A3, 100))


def test_unordered_header_takes_the_least_loaded_enabled_candidate():
    levels = levels_with(disabled=[2], p2=0, p3=0x10, p4=0x11)
    outcome = decide([(1, 4), (1, 2), (1, 3)], flow.SWEPT, 0, levels, ordered=False)
    assert outcome == flow.Outcome(False, 3, flow.UNORDERED, None)


def test_fallback_skips_a_disabled_candidate():
    stored = flow.Bucket(True, 60, 0x055, 95)
    pairs = [(1, 1), (1, 2), (1, 3), (1, 4)]
    outcome = decide(pairs, stored, 100, levels_with(disabled=[2, 3]), tag=0x001)
    assert outcome == flow.Outcome(False, 4, flow.FALLBACK, flow.Bucket(True, 60, 0x001, 100), True)
    wrapped = decide(pairs, stored, 100, levels_with(disabled=[4]), tag=0x003)
    assert wrapped.port == 1


def test_busy_bucket_on_a_disabled_port_falls_back_and_keeps_it():
    stored = flow.Bucket(True, 9, 0x055, 95)
    pairs = [(1, 9), (1, 5), (1, 6)]
    outcome = decide(pairs, stored, 100, levels_with(disabled=[9], p6=0), tag=0x002)
    assert outcome == flow.Outcome(False, 6, flow.FALLBACK, flow.Bucket(True, 9, 0x002, 100), True)


def test_busy_bucket_returns_to_its_port_when_enabled():
    pairs = [(1, 9), (1, 5), (1, 6)]
    bucket = flow.Bucket(True, 9, 0x002, 95)
    outage = decide(pairs, bucket, 100, levels_with(disabled=[9]), tag=0x002)
    back = decide(pairs, outage.bucket, 104, levels_with(p5=0), tag=0x002)
    assert outage.port == 6
    assert (back.port, back.rule) == (9, flow.KEEP)


def test_all_valid_candidates_disabled_gives_dec_err_and_no_write():
    busy = flow.Bucket(True, 9, 0x001, 99)
    pairs = [(1, 9), (0, 4), (1, 5)]
    levels = levels_with(disabled=[9, 5])
    assert decide(pairs, busy, 100, levels) == flow.Outcome(True, 0, flow.ERROR, None)
    assert decide(pairs, flow.SWEPT, 100, levels, ordered=False) == flow.Outcome(True, 0, flow.ERROR, None)
    # an invalid candidate on an enabled port does not save the group
    assert decide(pairs, busy, 100, levels_with(disabled=[9, 5], p4=0)).error


def test_dec_err_of_a_disabled_group_counts_and_writes_no_bucket():
    top = Top()
    load(top, 0, 7, [20, 21])
    top.write(PORT_DISABLE_LO, (1 << 20) | (1 << 21))
    flow_entry = flows_in_one_bucket(1)[0]
    bucket, _ = flow_hash(*flow_entry)
    decisions = top.run([(0, 0, header(flow_entry, 7)), (0, 1, header(flow_entry, 7))], [[0] * 64])
    assert [(decision.error, decision.port) for decision in decisions] == [(True, 0), (True, 0)]
    assert top.read(pipe_address(0, CNT_DEC_ERR)) == (True, 2)
    assert top.pipes[0].buckets[bucket] == flow.SWEPT


def test_disabled_port_fails_the_membership_test_of_a_new_header():
    first, second = flows_in_one_bucket(2)
    top = Top()
    top.write(pipe_address(0, 0x04), 0xFFFF)
    load(top, 0, 1, [30, 31])
    occupancy = [[0x40] * 30 + [0x00, 0x10] + [0x40] * 32]
    stream = [(0, 2, header(first, 1)), (0, 3, header(second, 1))]
    opened, moved = top.run(stream, occupancy, mask_writes=[(3, 1 << 30)])
    assert (opened.port, opened.rule) == (30, flow.IDLE)
    assert (moved.port, moved.rule) == (31, flow.FALLBACK)
    assert top.pipes[0].buckets[opened.bucket].port == 30


# timing of a mask write

def test_each_slice_first_uses_a_new_mask_at_its_edge():
    # Port 3 is the least loaded; the write at edge 10 disables it.
    occupancy = [[0x40] * 3 + [0x00] + [0x40] * 60]
    group_header = Header(destination=7, source=1, address=2, message_class=0)
    top = Top()
    for pipe in range(8):
        load(top, pipe, 7, [3, 4])
    headers = [(pipe, cycle, group_header) for pipe in range(8) for cycle in (8, 9, 10, 11)]
    decisions = top.run(headers, occupancy, mask_writes=[(10, 1 << 3)])
    ports = {(decision.pipe, decision.cycle): decision.port for decision in decisions}
    for pipe in range(8):
        first = 9 if pipe // 2 in (1, 2) else 10
        for cycle in (8, 9, 10, 11):
            assert ports[(pipe, cycle)] == (4 if cycle >= first else 3), (pipe, cycle)
    assert top.port_disable == 1 << 3


def test_an_enable_reaches_the_slices_at_the_same_edges():
    occupancy = [[0x40] * 3 + [0x00] + [0x40] * 60]
    group_header = Header(destination=7, source=1, address=2, message_class=0)
    top = Top()
    top.write(PORT_DISABLE_LO, 1 << 3)
    top.write(0x1300 + 0x08, 0)
    for pipe in range(8):
        load(top, pipe, 7, [3, 4])
    headers = [(pipe, cycle, group_header) for pipe in (1, 2) for cycle in (4, 5, 6)]
    decisions = top.run(headers, occupancy, mask_writes=[(6, 0)])
    ports = {(decision.pipe, decision.cycle): decision.port for decision in decisions}
    assert [ports[(1, cycle)] for cycle in (4, 5, 6)] == [4, 4, 3]
    assert [ports[(2, cycle)] for cycle in (4, 5, 6)] == [4, 3, 3]


# enable without the procedure (design review R25)

def test_enable_returns_a_busy_bucket_from_its_fallback():
    flow_entry = flows_in_one_bucket(1)[0]
    top = Top()
    top.write(pipe_address(0, 0x04), 2000)
    load(top, 0, 1, [40, 41])
    occupancy = [[0x40] * 40 + [0x00, 0x80] + [0x40] * 22]
    stream = [(0, cycle, header(flow_entry, 1)) for cycle in range(2, 62, 10)]
    ports = [decision.port for decision in
             top.run(stream, occupancy, mask_writes=[(17, 1 << 40), (37, 0)])]
    # on 40, on the fallback 41 through the outage, back on 40 while still busy
    assert ports == [40, 40, 41, 41, 40, 40]


def test_enable_moves_a_fallback_past_the_enabled_candidate():
    # A (group 1 = {p}) sets the bucket's port; B (group 2) has no p, so it is
    # on its fallback, which starts at candidate 3 (port r).
    flows = flows_in_one_bucket(2)
    first, second = flows
    nibble = flow_hash(*second)[1] & 0xF
    top = Top()
    top.write(pipe_address(0, 0x04), 2000)
    load(top, 0, 1, [50])
    candidates = [None] * 16
    candidates[(nibble + 3) % 16] = 52
    candidates[(nibble + 4) % 16] = 53
    load(top, 0, 2, candidates)
    occupancy = [[0x40] * 64]
    stream = [(0, 2, header(first, 1)), (0, 12, header(second, 2)), (0, 22, header(second, 2)),
              (0, 32, header(second, 2))]
    decisions = top.run(stream, occupancy, mask_writes=[(7, 1 << 52), (27, 0)])
    assert [decision.port for decision in decisions] == [50, 53, 53, 52]
    assert [decision.rule for decision in decisions[1:]] == [flow.FALLBACK] * 3
    assert top.pipes[0].buckets[decisions[0].bucket].port == 50


def test_disable_leaves_other_addresses_on_their_ports():
    # A keeps the bucket's port 10 and B is on its fallback 20; neither port is disabled.
    first, second = flows_in_one_bucket(2)
    nibble = flow_hash(*second)[1] & 0xF
    top = Top()
    top.write(pipe_address(0, 0x04), 2000)
    load(top, 0, 1, [10, 11, 12])
    candidates = [None] * 16
    candidates[nibble] = 20
    candidates[(nibble + 1) % 16] = 21
    load(top, 0, 2, candidates)
    occupancy = [[0x40] * 10 + [0x00, 0x10, 0x20] + [0x40] * 7 + [0x30, 0x00] + [0x40] * 42]
    stream = [(0, 2, header(first, 1)), (0, 7, header(second, 2)), (0, 22, header(first, 1)),
              (0, 27, header(second, 2))]
    decisions = top.run(stream, occupancy, mask_writes=[(12, (1 << 11) | (1 << 12) | (1 << 21))])
    assert [decision.port for decision in decisions] == [10, 20, 10, 20]
    assert [decision.rule for decision in decisions] == [flow.IDLE, flow.FALLBACK, flow.KEEP, flow.FALLBACK]
