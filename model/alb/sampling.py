"""Sampling counters"""

GROUPS = 512
COUNTER_MASK = (1 << 64) - 1


def slot_pipe(slot, pipes):
    return slot % pipes


def samples_in_window(cycles, pipes):
    """Fewest and most samples of a pipe that decides every cycle of a
    window, whatever the slot phase. The two are equal when the window is
    a multiple of two slots a pipe."""
    period = 2 * pipes
    return cycles // period, -(-cycles // period)


def counted(decision):
    return decision is not None and not decision.error


class SampleCounters:
    def __init__(self):
        self.values = [0] * GROUPS
        self.drops = 0

    def clear(self):
        self.values = [0] * GROUPS

    def sample(self, decision):
        if counted(decision):
            self.values[decision.group] = (self.values[decision.group] + 1) & COUNTER_MASK

    def command(self, group, clear=False, slot_decision=None):
        # take the slot in place of its sample
        if counted(slot_decision):
            self.drops = (self.drops + 1) & 0xFFFFFFFF
        value = self.values[group & 0x1FF]
        if clear:
            self.values[group & 0x1FF] = 0
        return value
