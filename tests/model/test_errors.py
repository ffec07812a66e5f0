"""Error reporting of lookups, and the command view of the stored words."""

import copy

import pytest

from rule_tables import sample_keys
from model.acl_model import (BITMAP, BOUNDARY, BOUNDARY_CODES, CLEAN, CORRECTED, LEVEL3, LEVEL3_CODE,
                             LEVEL4, READ, RULE_BITS, UNCORRECTABLE, WRITE, AclModel, command_word,
                             join_key, split_key, wdata_words)
from model.table_compiler import first_match


@pytest.fixture(scope="module")
def keys(full_table):
    rules, table, _ = full_table
    return sample_keys(rules, table.boundaries, 21, 60)


def flip(model, kind, field, slice, word, address, *positions):
    code, _ = model.read(kind, field, slice, word, address)
    for position in positions:
        code ^= 1 << position
    model.write_raw(kind, field, slice, word, address, code)
    return code


def test_boundary_register_errors(full_table, full_model, keys):
    rules = full_table[0]
    for positions, status in (((5,), CORRECTED), ((38,), CORRECTED), ((3, 33), UNCORRECTABLE)):
        flip(full_model, BOUNDARY, 1, 0, 0, 4, *positions)
        assert all(full_model.lookup(key).error for key in keys)
        assert full_model.check_boundary(1, 4) == status
        if status == UNCORRECTABLE:
            assert full_model.check_boundary(1, 4) == UNCORRECTABLE
            flip(full_model, BOUNDARY, 1, 0, 0, 4, *positions)
        assert full_model.read(BOUNDARY, 1, 0, 0, 4)[1] == CLEAN
        for key in keys:
            assert full_model.lookup(key) == first_match(rules, key)


@pytest.mark.parametrize("kind, shift", [(LEVEL3, 4), (LEVEL4, 2)])
def test_search_word_errors(full_table, full_model, keys, kind, shift):
    rules = full_table[0]
    field = 2
    node = full_model.search(field, keys[0][field])[0] >> shift
    readers = [key for key in keys if full_model.search(field, key[field])[0] >> shift == node]
    others = [key for key in keys if key not in readers]
    assert readers and others

    stored = flip(full_model, kind, field, 0, 0, node, 17)
    assert full_model.read(kind, field, 0, 0, node) == (stored, CORRECTED)
    for key in keys:
        assert full_model.lookup(key) == first_match(rules, key)

    flip(full_model, kind, field, 0, 0, node, 100)
    for key in readers:
        assert full_model.lookup(key).error
    for key in others:
        assert full_model.lookup(key) == first_match(rules, key)


def test_bitmap_word_errors(full_table, full_model, keys):
    rules = full_table[0]
    key = next(key for key in keys if first_match(rules, key).hit)
    rule = first_match(rules, key).index
    slice, word = rule // 240, rule % 240 // RULE_BITS
    field = 3
    interval = full_model.search(field, key[field])[0]

    flip(full_model, BITMAP, field, slice, word, interval, rule % RULE_BITS)
    assert full_model.lookup(key) == first_match(rules, key)
    flip(full_model, BITMAP, field, slice, word, interval, 125)
    assert full_model.lookup(key).error


def test_unread_bitmap_word_never_flags(sparse_table):
    rules, table, model = sparse_table
    model = copy.deepcopy(model)
    keys = [key for key in sample_keys(rules, table.boundaries, 22, 20) if first_match(rules, key).hit]
    for key in keys:
        intervals = [model.search(field, value)[0] for field, value in enumerate(key)]

        # slice 1 holds no rule, so it is never read
        for field in range(4):
            flip(model, BITMAP, field, 1, 0, intervals[field], 0, 1)
        assert model.lookup(key) == first_match(rules, key)
        for field in range(4):
            flip(model, BITMAP, field, 1, 0, intervals[field], 0, 1)
    assert len(keys) > 20


def test_write_read_and_raw():
    model = AclModel()
    model.write(BOUNDARY, 2, 0, 0, 14, 0x3ABCD)
    assert model.read(BOUNDARY, 2, 0, 0, 14) == (BOUNDARY_CODES[2].encode(0xABCD), CLEAN)
    model.write(LEVEL3, 1, 0, 0, 63, 1 << 96 | 7)
    assert model.read(LEVEL3, 1, 0, 0, 63) == (LEVEL3_CODE.encode(7), CLEAN)

    raw = LEVEL3_CODE.encode(7) ^ 1 << 50 ^ 1 << 51
    model.write_raw(LEVEL3, 1, 0, 0, 63, raw | 1 << 104)
    assert model.read(LEVEL3, 1, 0, 0, 63) == (raw, UNCORRECTABLE)

    for target in ((BOUNDARY, 0, 0, 0, 15), (LEVEL3, 0, 0, 0, 64), (LEVEL4, 0, 0, 0, -1), (BITMAP, 0, 0, 2, 0),
                   (BITMAP, 0, 4, 0, 0), (BITMAP, 4, 0, 0, 0), (BITMAP, 0, 0, 0, 256), (4, 0, 0, 0, 0)):
        with pytest.raises(ValueError):
            model.read(*target)


def test_register_encodings():
    assert command_word(WRITE, BOUNDARY, 2, address=14) == 0xE0B1
    assert command_word(READ, BITMAP, 3, 2, 1, 255) == 0xFF6C3
    assert wdata_words(1 << 136 | 0xDEADBEEF << 32) == [0, 0xDEADBEEF, 0, 0, 0x100]

    values = (0xA0000001, 0xB0000002, 0xC003, 0xD00004)
    key = join_key(values)
    assert key == 0xA0000001 << 72 | 0xB0000002 << 40 | 0xC003 << 24 | 0xD00004
    assert split_key(key) == values
