"""Block top with eight pipes"""

from .congestion import CONG_CTRL_RESET, CongestionFilter
from .pipe import Pipe
from .sampling import SampleCounters

PIPES_PER_SLICE = 2
SLICES = 4

ID = 0x0000
PORT_STATUS = 0x0004
CONG_CTRL = 0x1000
SAMPLE_CMD = 0x1004
SAMPLE_STATUS = 0x1008
SAMPLE_LO = 0x100C
SAMPLE_HI = 0x1010
SAMPLE_DROPS = 0x1014
PORT_DISABLE_LO = 0x1018
PORT_DISABLE_HI = 0x101C
PIPE_BASE = 0x1100
PIPE_STRIDE = 0x40
BROADCAST_BASE = 0x1300

CONG_CTRL_MASK = 0x00FF0707
REVISION = 1


def pipe_address(pipe, offset):
    return PIPE_BASE + PIPE_STRIDE * pipe + offset


def broadcast_address(offset):
    return BROADCAST_BASE + offset


class Top:
    def __init__(self, pipes_per_slice=PIPES_PER_SLICE):
        self.pipes_per_slice = pipes_per_slice
        self.pipes = [Pipe(index) for index in range(SLICES * pipes_per_slice)]
        self.congestion = CongestionFilter()
        self.sampling = SampleCounters()
        self.reset()

    def reset(self):
        for pipe in self.pipes:
            pipe.reset()
        self.congestion.reset()
        self.congestion.cong_ctrl = CONG_CTRL_RESET
        self.sampling.clear()
        self.sampling.drops = 0
        self.sample_value = 0
        self.port_disable = 0

    def level_delay(self, pipe):
        """Cycles by which a pipe's levels lag those of the inner slices."""
        slice_index = pipe // self.pipes_per_slice
        return 0 if slice_index in (SLICES // 2 - 1, SLICES // 2) else 1

    def decode(self, address):
        """Return (pipe list, offset) of a per-pipe address, or None."""
        if PIPE_BASE <= address < PIPE_BASE + PIPE_STRIDE * len(self.pipes):
            return [(address - PIPE_BASE) // PIPE_STRIDE], (address - PIPE_BASE) % PIPE_STRIDE
        if BROADCAST_BASE <= address < BROADCAST_BASE + PIPE_STRIDE:
            return list(range(len(self.pipes))), address - BROADCAST_BASE
        return None

    def write(self, address, data):
        """Apply one AHB word write; False for an ERROR response."""
        data &= 0xFFFFFFFF
        if address & 3:
            return False
        if address == CONG_CTRL:
            self.congestion.cong_ctrl = data & CONG_CTRL_MASK
            return True
        if address == SAMPLE_CMD:
            self.sample_value = self.sampling.command(data & 0x1FF, bool((data >> 16) & 1))
            return True
        if address == SAMPLE_DROPS:
            self.sampling.drops = 0
            return True
        if address == PORT_DISABLE_LO:
            self.port_disable = (self.port_disable & ~0xFFFFFFFF) | data
            return True
        if address == PORT_DISABLE_HI:
            self.port_disable = (self.port_disable & 0xFFFFFFFF) | (data << 32)
            return True
        target = self.decode(address)
        if target is None:
            return False
        pipes, offset = target
        results = [self.pipes[index].write(offset, data) for index in pipes]
        return all(results)

    def read(self, address):
        """Return (ok, value) of one AHB word read; None where timing decides."""
        if address & 3:
            return False, 0
        fixed = {
            ID: 0x414C0000 | (len(self.pipes) << 8) | REVISION,
            PORT_STATUS: 0,
            CONG_CTRL: self.congestion.cong_ctrl,
            SAMPLE_STATUS: 0,
            SAMPLE_LO: self.sample_value & 0xFFFFFFFF,
            SAMPLE_HI: self.sample_value >> 32,
            SAMPLE_DROPS: self.sampling.drops,
            PORT_DISABLE_LO: self.port_disable & 0xFFFFFFFF,
            PORT_DISABLE_HI: self.port_disable >> 32,
        }
        if address in fixed:
            return True, fixed[address]
        if BROADCAST_BASE <= address < BROADCAST_BASE + PIPE_STRIDE:
            return False, 0
        target = self.decode(address)
        if target is None:
            return False, 0
        pipes, offset = target
        return self.pipes[pipes[0]].read(offset)

    def run(self, headers, occupancy, mask_writes=()):
        """Decide (pipe, cycle, header) entries, cycle being the acceptance
        edge counted from the first occupancy sample after reset. The
        occupancy list gives one vector an edge and its last one holds.
        mask_writes lists (edge, mask) pairs, the 64-bit port-disable mask
        that the register takes at that edge. Call it once after reset,
        since the filter starts from reset."""
        last_cycle = {}
        for pipe, cycle, _ in headers:
            if cycle < 0 or cycle <= last_cycle.get(pipe, -1):
                raise ValueError(f"pipe {pipe}: acceptance cycles must rise from 0")
            last_cycle[pipe] = cycle

        # The mask register after edge e feeds the quantizer at e + 1, with the
        # filter state of the sample at edge e - 1.
        writes = sorted(mask_writes, key=lambda write: write[0])
        initial = self.port_disable

        def mask_after(edge):
            mask = initial
            for write_edge, value in writes:
                if write_edge <= edge:
                    mask = value
            return mask

        order = sorted(range(len(headers)), key=lambda index: (headers[index][1], index))
        decisions = [None] * len(headers)
        current = list(self.congestion.averages)
        previous = current
        edge = -1
        for index in order:
            pipe, cycle, header = headers[index]
            while edge < cycle:
                edge += 1
                self.congestion.sample(occupancy[min(edge, len(occupancy) - 1)])
                previous, current = current, list(self.congestion.averages)
            if self.level_delay(pipe) == 0:
                levels = self.congestion.levels(mask_after(cycle + 1), current)
            else:
                levels = self.congestion.levels(mask_after(cycle), previous)
            decisions[index] = self.pipes[pipe].decide(header, cycle, levels)
        if writes:
            self.port_disable = writes[-1][1]
        return decisions
