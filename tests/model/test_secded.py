"""SEC-DED code of every codeword width."""

import itertools
import random

import pytest

from model.acl_model import (BITMAP_CODE, BOUNDARY_CODES, CLEAN, CORRECTED, LEVEL3_CODE, LEVEL4_CODE,
                             UNCORRECTABLE, SecDed, hamming_positions)

WIDTHS = [(120, 128), (96, 104), (128, 137), (32, 39), (16, 22), (24, 30)]


def sample_data(data_bits):
    generator = random.Random(data_bits)
    return [0, (1 << data_bits) - 1, generator.getrandbits(data_bits)]


def test_memory_codes():
    assert BITMAP_CODE.code_bits == 128
    assert LEVEL3_CODE.code_bits == 104
    assert LEVEL4_CODE.code_bits == 137
    assert [code.code_bits for code in BOUNDARY_CODES] == [39, 39, 22, 30]


def test_known_codewords():
    assert hamming_positions(6) == [3, 5, 6, 7, 9, 10]
    # data bit 0 sits at position 3, so check bits 0 and 1 and the parity bit are set
    assert BITMAP_CODE.encode(1) == 1 | 0b11 << 120 | 1 << 127
    assert BOUNDARY_CODES[2].encode(1 << 15) == 1 << 15 | 0b10101 << 16
    assert BITMAP_CODE.encode(0) == 0


@pytest.mark.parametrize("data_bits, code_bits", WIDTHS)
def test_codeword_layout(data_bits, code_bits):
    code = SecDed(data_bits)
    assert code.code_bits == code_bits
    positions = hamming_positions(data_bits)
    for data in sample_data(data_bits) + [1 << j for j in range(data_bits)]:
        word = code.encode(data)
        assert word & code.data_mask == data
        assert word.bit_count() % 2 == 0

        # the Hamming positions of all set data and check bits XOR to zero
        syndrome = 0
        for j in range(data_bits):
            if word >> j & 1:
                syndrome ^= positions[j]
        for i in range(code.hamming_bits):
            if word >> (data_bits + i) & 1:
                syndrome ^= 1 << i
        assert syndrome == 0
        assert code.decode(word) == (word, CLEAN)


@pytest.mark.parametrize("data_bits, code_bits", WIDTHS)
def test_single_errors_corrected(data_bits, code_bits):
    code = SecDed(data_bits)
    for data in sample_data(data_bits):
        word = code.encode(data)
        for position in range(code_bits):
            assert code.decode(word ^ 1 << position) == (word, CORRECTED)


@pytest.mark.parametrize("data_bits, code_bits", WIDTHS)
def test_double_errors_detected(data_bits, code_bits):
    code = SecDed(data_bits)
    for data in sample_data(data_bits)[1:]:
        word = code.encode(data)
        for first, second in itertools.combinations(range(code_bits), 2):
            damaged = word ^ 1 << first ^ 1 << second
            assert code.decode(damaged) == (damaged, UNCORRECTABLE)


def test_unused_syndromes_uncorrectable():
    # 96 data bits reach position 103, so syndromes 104 to 127 name no bit even with a parity error
    word = LEVEL3_CODE.encode(0x1234)
    for syndrome in range(104, 128):
        damaged = word ^ syndrome << 96 ^ (1 - syndrome.bit_count() % 2) << 103
        assert damaged.bit_count() % 2 == 1
        assert LEVEL3_CODE.decode(damaged)[1] == UNCORRECTABLE
