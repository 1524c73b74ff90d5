"""Occupancy filter and quantizer"""

PORTS = 64
CONG_CTRL_RESET = 0x00FF0002

# 0xFF is reserved for a disabled port, so an enabled port saturates one below it.
DISABLED_LEVEL = 0xFF
ENABLED_MAXIMUM = 0xFE


def filter_step(average, occupancy, shift):
    # Python's >> on a negative value floors, which is the arithmetic shift.
    return average + ((((occupancy & 0xFF) << 8) - average) >> shift)


def quantize(average, quant_shift, quant_max):
    return min(quant_max, ENABLED_MAXIMUM, (average >> 8) >> quant_shift)


def disabled_ports(levels):
    mask = 0
    for port, level in enumerate(levels):
        if level == DISABLED_LEVEL:
            mask |= 1 << port
    return mask


def control_fields(cong_ctrl):
    return cong_ctrl & 0x7, (cong_ctrl >> 8) & 0x7, (cong_ctrl >> 16) & 0xFF


class CongestionFilter:
    def __init__(self, cong_ctrl=CONG_CTRL_RESET):
        self.cong_ctrl = cong_ctrl
        self.averages = [0] * PORTS

    def reset(self):
        self.averages = [0] * PORTS

    def sample(self, occupancy):
        shift, _, _ = control_fields(self.cong_ctrl)
        self.averages = [filter_step(average, value, shift)
                         for average, value in zip(self.averages, occupancy)]

    def levels(self, disabled=0, averages=None):
        """Quantizer output from the given filter state, the current one by default."""
        _, quant_shift, quant_max = control_fields(self.cong_ctrl)
        averages = self.averages if averages is None else averages
        return [DISABLED_LEVEL if (disabled >> port) & 1 else quantize(average, quant_shift, quant_max)
                for port, average in enumerate(averages)]


def occupancy_vector(word):
    return [(word >> (8 * port)) & 0xFF for port in range(PORTS)]


def occupancy_word(vector):
    word = 0
    for port, value in enumerate(vector):
        word |= (value & 0xFF) << (8 * port)
    return word
