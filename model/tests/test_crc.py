"""CRC-32C hash tests"""

import random

from alb.crc import POLYNOMIAL, crc_bits, flow_crc, flow_hash, hash_equations, message

GENERATOR = (1 << 32) | POLYNOMIAL


def remainder(value):
    """Carry-less remainder of value by the CRC-32C generator."""
    while value.bit_length() > 32:
        value ^= GENERATOR << (value.bit_length() - 33)
    return value


def division_crc(source, address):
    # An all-ones start register adds x^58 times the preset to the dividend.
    return remainder((message(source, address) << 32) ^ (0xFFFFFFFF << 58))


def messages(count=500, seed=7):
    rng = random.Random(seed)
    edges = [(0, 0), (0xFFF, (1 << 46) - 1), (0x800, 0), (0, 1), (1, 0), (0, 1 << 45)]
    return edges + [(rng.getrandbits(12), rng.getrandbits(46)) for _ in range(count)]


def test_crc_matches_polynomial_division():
    for source, address in messages():
        assert flow_crc(source, address) == division_crc(source, address), (source, address)


def test_shift_engine_gives_crc32c_check_value():
    # Feed each byte LSB first, reflect and invert the result: that is the
    # published CRC-32C of "123456789", which fixes the polynomial.
    bits = [(byte >> bit) & 1 for byte in b"123456789" for bit in range(8)]
    crc = crc_bits(bits)
    reflected = int(f"{crc:032b}"[::-1], 2)
    assert reflected ^ 0xFFFFFFFF == 0xE3069283


def test_source_bit_eleven_is_shifted_first():
    first_bit = crc_bits([1] + [0] * 57)
    assert flow_crc(0x800, 0) == first_bit
    last_bit = crc_bits([0] * 57 + [1])
    assert flow_crc(0, 1) == last_bit


def test_bucket_and_tag_fields():
    for source, address in messages(100):
        crc = division_crc(source, address)
        assert flow_hash(source, address) == (crc & 0x1FF, (crc >> 9) & 0x1FF)


def test_xor_tree_equations_match_serial_crc():
    equations = hash_equations()
    assert len(equations) == 18
    for source, address in messages(300, seed=11):
        value = message(source, address)
        crc = flow_crc(source, address)
        for bit, (mask, constant) in enumerate(equations):
            assert bin(mask & value).count("1") % 2 ^ constant == (crc >> bit) & 1
