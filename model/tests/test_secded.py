"""SEC-DED code tests"""

import itertools
import random

import pytest

from alb import secded

MASK64 = (1 << 64) - 1


def codewords(count, seed):
    rng = random.Random(seed)
    data = [0, secded.DATA_MASK] + [rng.getrandbits(56) for _ in range(count)]
    return [(value, secded.encode(value)) for value in data]


def test_columns_are_all_weight_three_values_in_order():
    assert len(secded.COLUMNS) == 56
    assert len(set(secded.COLUMNS)) == 56
    assert all(bin(column).count("1") == 3 for column in secded.COLUMNS)
    assert list(secded.COLUMNS) == sorted(secded.COLUMNS)
    assert secded.COLUMNS[:5] == (0x07, 0x0B, 0x0D, 0x0E, 0x13)


def test_check_bits_follow_columns():
    for bit, column in enumerate(secded.COLUMNS):
        assert secded.encode(1 << bit) == (column << 56) | (1 << bit)
    assert secded.encode(0) == 0


def test_clean_codewords_decode_clean():
    for data, codeword in codewords(50, seed=1):
        assert secded.decode(codeword) == (data, secded.CLEAN)


def test_every_single_bit_error_is_corrected():
    for data, codeword in codewords(40, seed=2):
        for bit in range(64):
            assert secded.decode(codeword ^ (1 << bit)) == (data, secded.CORRECTED), (data, bit)


def test_every_double_bit_error_is_detected():
    for data, codeword in codewords(8, seed=3):
        for first, second in itertools.combinations(range(64), 2):
            _, status = secded.decode(codeword ^ (1 << first) ^ (1 << second))
            assert status == secded.UNCORRECTABLE, (data, first, second)


@pytest.mark.parametrize("weight", [1, 3, 5, 7])
def test_triple_data_errors_follow_the_syndrome_table(weight):
    rng = random.Random(weight)
    data = rng.getrandbits(56)
    codeword = secded.encode(data)
    for bits in itertools.combinations(range(56), 3):
        syndrome = 0
        for bit in bits:
            syndrome ^= secded.COLUMNS[bit]
        if bin(syndrome).count("1") == weight:
            break
    else:
        pytest.fail(f"no three columns XOR to weight {weight}")
    corrupted = codeword
    for bit in bits:
        corrupted ^= 1 << bit
    decoded, status = secded.decode(corrupted)
    if weight == 1:
        assert (decoded, status) == (corrupted & secded.DATA_MASK, secded.CORRECTED)
    elif weight == 3:
        flipped = corrupted ^ (1 << secded.COLUMNS.index(syndrome))
        assert (decoded, status) == (flipped & secded.DATA_MASK, secded.CORRECTED)
    else:
        assert status == secded.UNCORRECTABLE
