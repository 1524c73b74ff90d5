"""Hsiao (64, 56) SEC-DED code"""

DATA_BITS = 56
DATA_MASK = (1 << DATA_BITS) - 1
COLUMNS = tuple(value for value in range(256) if bin(value).count("1") == 3)
COLUMN_INDEX = {column: index for index, column in enumerate(COLUMNS)}

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


def check_bits(data):
    check = 0
    for index, column in enumerate(COLUMNS):
        if (data >> index) & 1:
            check ^= column
    return check


def encode(data):
    data &= DATA_MASK
    return (check_bits(data) << DATA_BITS) | data


def decode(codeword):
    """Return (data, status) by the syndrome classification."""
    data = codeword & DATA_MASK
    syndrome = ((codeword >> DATA_BITS) & 0xFF) ^ check_bits(data)
    weight = bin(syndrome).count("1")
    if syndrome == 0:
        return data, CLEAN
    if weight == 1:
        return data, CORRECTED
    if weight == 3:
        return data ^ (1 << COLUMN_INDEX[syndrome]), CORRECTED
    return data, UNCORRECTABLE
