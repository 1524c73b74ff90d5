"""CRC-32C flow hash"""

POLYNOMIAL = 0x1EDC6F41
MESSAGE_BITS = 58
USED_BITS = 18


def crc_bits(bits, crc=0xFFFFFFFF):
    for bit in bits:
        feedback = ((crc >> 31) ^ bit) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= POLYNOMIAL
    return crc


def message(source, address):
    return ((source & 0xFFF) << 46) | (address & ((1 << 46) - 1))


def message_crc(value):
    # shift M[57] in first
    return crc_bits((value >> i) & 1 for i in range(MESSAGE_BITS - 1, -1, -1))


def flow_crc(source, address):
    return message_crc(message(source, address))


def flow_hash(source, address):
    crc = flow_crc(source, address)
    return crc & 0x1FF, (crc >> 9) & 0x1FF


def hash_equations():
    """Return (mask, constant) per used CRC bit, so that
    crc[i] = parity(mask & M) ^ constant, the XOR tree of the hash."""
    constant = message_crc(0)
    columns = [message_crc(1 << j) ^ constant for j in range(MESSAGE_BITS)]
    equations = []
    for i in range(USED_BITS):
        mask = 0
        for j, column in enumerate(columns):
            if (column >> i) & 1:
                mask |= 1 << j
        equations.append((mask, (constant >> i) & 1))
    return equations
