"""Path-set table"""

from dataclasses import dataclass
from typing import NamedTuple

from . import secded

GROUPS = 512
ROWS = 256
CANDIDATES = 16
HALF_MASK = (1 << 64) - 1


class Candidate(NamedTuple):
    valid: bool
    port: int


INVALID = Candidate(False, 0)


def candidate_from_byte(byte):
    return Candidate(bool((byte >> 7) & 1), byte & 0x3F)


def candidate_to_byte(candidate):
    return (0x80 if candidate.valid else 0) | (candidate.port & 0x3F)


def staging_words(candidates):
    """Pack 16 candidates into PS_DATA0 to PS_DATA3."""
    words = [0, 0, 0, 0]
    for index, candidate in enumerate(candidates):
        words[index // 4] |= candidate_to_byte(candidate) << (8 * (index % 4))
    return words


def staged_candidates(words):
    return [candidate_from_byte((words[index // 4] >> (8 * (index % 4))) & 0xFF)
            for index in range(CANDIDATES)]


def pack_half(candidates):
    data = 0
    for index, candidate in enumerate(candidates):
        field = (int(candidate.valid) << 6) | (candidate.port & 0x3F)
        data |= field << (7 * index)
    return data


def unpack_half(data):
    return [Candidate(bool((data >> (7 * index + 6)) & 1), (data >> (7 * index)) & 0x3F)
            for index in range(8)]


@dataclass
class Lookup:
    candidates: list
    corrected: bool
    uncorrectable: bool
    statuses: tuple

    @property
    def has_valid(self):
        return any(candidate.valid for candidate in self.candidates)


class PathSetTable:
    def __init__(self):
        # Each row holds half 0 in bits [63:0] and half 1 in bits [127:64].
        self.macros = [[0] * ROWS, [0] * ROWS]

    def clear(self):
        self.macros = [[0] * ROWS, [0] * ROWS]

    def half(self, macro, group):
        return (self.macros[macro][group >> 1] >> (64 * (group & 1))) & HALF_MASK

    def commit(self, group, candidates, flips=(0, 0, 0, 0)):
        row = (group >> 1) & 0xFF
        shift = 64 * (group & 1)
        for macro in range(2):
            codeword = secded.encode(pack_half(candidates[8 * macro:8 * macro + 8]))
            codeword ^= (flips[2 * macro] & 0xFFFFFFFF) | ((flips[2 * macro + 1] & 0xFFFFFFFF) << 32)

            # merge into the stored row, other half as read
            stored = self.macros[macro][row]
            stored &= ~(HALF_MASK << shift)
            self.macros[macro][row] = stored | (codeword << shift)

    def lookup(self, group):
        candidates = []
        statuses = []
        for macro in range(2):
            data, status = secded.decode(self.half(macro, group))
            candidates.extend(unpack_half(data))
            statuses.append(status)
        return Lookup(
            candidates=candidates,
            corrected=secded.CORRECTED in statuses,
            uncorrectable=secded.UNCORRECTABLE in statuses,
            statuses=tuple(statuses),
        )
