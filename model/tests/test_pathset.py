"""Path-set table tests"""

import random

from alb import secded
from alb.pathset import (Candidate, PathSetTable, candidate_from_byte, pack_half,
                         staged_candidates, staging_words, unpack_half)
from alb.top import Top, broadcast_address, pipe_address


def random_set(rng):
    return [Candidate(rng.random() < 0.5, rng.randrange(64)) for _ in range(16)]


def test_staging_byte_layout():
    words = [0x83828180, 0x87868584, 0x8B8A8988, 0x0F4E8D8C]
    candidates = staged_candidates(words)
    assert candidates[:14] == [Candidate(True, index) for index in range(14)]
    assert candidates[14] == Candidate(False, 0x0E)
    assert candidates[15] == Candidate(False, 0x0F)
    assert candidate_from_byte(0xC5) == Candidate(True, 5)
    assert staging_words(candidates)[:3] == words[:3]


def test_half_row_layout():
    candidates = [Candidate(False, 0)] * 8
    candidates[0] = Candidate(True, 0x3F)
    candidates[7] = Candidate(False, 0x21)
    data = pack_half(candidates)
    assert data == (0x7F) | (0x21 << 49)
    assert unpack_half(data) == candidates


def test_commit_encodes_both_halves_at_the_group_position():
    rng = random.Random(1)
    table = PathSetTable()
    candidates = random_set(rng)
    table.commit(0x0B3, candidates)
    row = 0x0B3 >> 1
    for macro in range(2):
        codeword = secded.encode(pack_half(candidates[8 * macro:8 * macro + 8]))
        assert table.macros[macro][row] == codeword << 64
    assert table.lookup(0x0B3).candidates == candidates
    assert not table.lookup(0x0B2).has_valid


def test_flip_words_map_to_codeword_bits():
    table = PathSetTable()
    candidates = [Candidate(True, 1)] * 16
    flips = (0x00000001, 0x80000000, 0x00000100, 0x00010000)
    table.commit(4, candidates, flips)
    clean = secded.encode(pack_half(candidates[:8]))
    assert table.half(0, 4) == clean ^ 1 ^ (1 << 63)
    assert table.half(1, 4) == clean ^ (1 << 8) ^ (1 << 48)


def test_commit_keeps_the_other_half_as_stored_with_its_errors():
    rng = random.Random(2)
    table = PathSetTable()
    injected = random_set(rng)
    table.commit(20, injected, (0x3, 0, 0, 1 << 31))
    stored = [table.half(macro, 20) for macro in range(2)]
    partner = random_set(rng)
    table.commit(21, partner)
    assert [table.half(macro, 20) for macro in range(2)] == stored
    assert table.lookup(20).uncorrectable
    assert table.lookup(21).candidates == partner
    assert not table.lookup(21).corrected and not table.lookup(21).uncorrectable


def test_flips_touch_only_the_new_half():
    rng = random.Random(3)
    table = PathSetTable()
    partner = random_set(rng)
    table.commit(31, partner)
    table.commit(30, random_set(rng), (0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF))
    assert table.lookup(31).statuses == (secded.CLEAN, secded.CLEAN)
    assert table.lookup(31).candidates == partner


def test_single_error_on_a_valid_bit_is_corrected_in_the_lookup():
    table = PathSetTable()
    candidates = [Candidate(True, port) for port in range(16)]
    table.commit(9, candidates, (1 << 6, 0, 0, 0))
    lookup = table.lookup(9)
    assert lookup.candidates == candidates
    assert lookup.corrected and not lookup.uncorrectable


def test_swept_table_has_no_valid_candidate():
    lookup = PathSetTable().lookup(0x1FF)
    assert not lookup.has_valid
    assert lookup.statuses == (secded.CLEAN, secded.CLEAN)


def test_register_commit_and_broadcast():
    rng = random.Random(4)
    top = Top()
    candidates = random_set(rng)
    for offset, word in zip((0x10, 0x14, 0x18, 0x1C), staging_words(candidates)):
        assert top.write(broadcast_address(offset), word)
    assert top.write(broadcast_address(0x30), 0x155)
    for pipe in top.pipes:
        assert pipe.pathsets.lookup(0x155).candidates == candidates

    other = random_set(rng)
    for offset, word in zip((0x10, 0x14, 0x18, 0x1C), staging_words(other)):
        assert top.write(pipe_address(6, offset), word)
    assert top.write(pipe_address(6, 0x30), 0x155)
    assert top.pipes[6].pathsets.lookup(0x155).candidates == other
    assert top.pipes[5].pathsets.lookup(0x155).candidates == candidates
