"""Candidate scoring and selection"""

from .congestion import DISABLED_LEVEL
from .pathset import Candidate


def enabled(candidates, levels):
    """Candidates with the valid bit cleared where the port's level is the disabled code."""
    return [Candidate(candidate.valid and levels[candidate.port] != DISABLED_LEVEL, candidate.port)
            for candidate in candidates]


def scores(candidates, levels):
    return [((0 if candidate.valid else 1) << 8) | (levels[candidate.port] & 0xFF)
            for candidate in candidates]


def least_loaded(candidates, levels, tag):
    """Index of the lowest {score, index XOR tag[3:0]} key."""
    keys = [(score << 4) | (index ^ (tag & 0xF))
            for index, score in enumerate(scores(candidates, levels))]
    return min(range(len(keys)), key=keys.__getitem__)


def fallback(candidates, tag):
    start = tag & 0xF
    for step in range(len(candidates)):
        index = (start + step) % len(candidates)
        if candidates[index].valid:
            return index
    return None


def valid_ports(candidates):
    mask = 0
    for candidate in candidates:
        if candidate.valid:
            mask |= 1 << candidate.port
    return mask
