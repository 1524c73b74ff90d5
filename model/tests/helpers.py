"""Shared test helpers"""

import random

from alb.crc import flow_hash
from alb.header import Header
from alb.pathset import Candidate, Lookup


def lookup_of(pairs, corrected=False, uncorrectable=False):
    """Lookup from (valid, port) pairs, padded with invalid candidates."""
    candidates = [Candidate(bool(valid), port) for valid, port in pairs]
    candidates += [Candidate(False, 0)] * (16 - len(candidates))
    return Lookup(candidates, corrected, uncorrectable, ("clean", "clean"))


def flows_in_one_bucket(count, seed=5, tag_differs=True):
    """Return (source, address) pairs that share one bucket."""
    rng = random.Random(seed)
    source, address = rng.getrandbits(12), rng.getrandbits(46)
    bucket, tag = flow_hash(source, address)
    found = [(source, address)]
    tags = {tag}
    while len(found) < count:
        source, address = rng.getrandbits(12), rng.getrandbits(46)
        other_bucket, other_tag = flow_hash(source, address)
        if other_bucket == bucket and (not tag_differs or other_tag & 0xF not in {t & 0xF for t in tags}):
            found.append((source, address))
            tags.add(other_tag)
    return found


def header(flow, group, message_class=0):
    return Header(destination=group, source=flow[0], address=flow[1], message_class=message_class)
