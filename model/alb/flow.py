"""Flow table and decide rule"""

from dataclasses import dataclass
from typing import NamedTuple, Optional

from . import scoring

BUCKETS = 512
MINIMUM_BOUND = 8

ERROR = "error"
UNORDERED = "unordered"
IDLE = "idle"
KEEP = "keep"
FALLBACK = "fallback"


@dataclass(frozen=True)
class Bucket:
    valid: bool = False
    port: int = 0
    tag: int = 0
    timestamp: int = 0


SWEPT = Bucket()


class Outcome(NamedTuple):
    error: bool
    port: int
    rule: str
    bucket: Optional[Bucket]
    shared: bool = False


def effective_bound(skew_bound):
    return max(skew_bound & 0xFFFF, MINIMUM_BOUND)


# Timestamps are whole cycle counts, so an idle time of any length compares
# exactly. The pipe's 16-bit count and its wrap counts give the same result.
def is_idle(bucket, now, bound):
    if not bucket.valid:
        return True
    if now < bucket.timestamp:
        raise ValueError(f"cycle {now} is before the bucket's timestamp {bucket.timestamp}")
    return now - bucket.timestamp > bound


def decide(lookup, levels, tag, ordered, bucket, now, bound):
    """Return the outcome and the bucket as written, or None for no write."""
    candidates = scoring.enabled(lookup.candidates, levels)
    if lookup.uncorrectable or not any(candidate.valid for candidate in candidates):
        return Outcome(True, 0, ERROR, None)

    best = candidates[scoring.least_loaded(candidates, levels, tag)].port
    if not ordered:
        return Outcome(False, best, UNORDERED, None)

    if is_idle(bucket, now, bound):
        return Outcome(False, best, IDLE, Bucket(True, best, tag & 0x1FF, now))

    # Keep and fallback store the header's tag with the kept port, never the fallback port.
    written = Bucket(True, bucket.port, tag & 0x1FF, now)
    shared = bucket.tag != tag & 0x1FF
    if (scoring.valid_ports(candidates) >> bucket.port) & 1:
        return Outcome(False, bucket.port, KEEP, written, shared)
    port = candidates[scoring.fallback(candidates, tag)].port
    return Outcome(False, port, FALLBACK, written, shared)
