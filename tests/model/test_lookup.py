"""Tree lookup against brute-force classification, the compiler's limits, CLEAR and load order."""

import random
from bisect import bisect_right

import pytest

from rule_tables import loaded_model, random_rules, sample_keys
from model.acl_model import (BITMAP, BITMAP_CODE, BOUNDARY, CLEAN, FIELD_WIDTHS, FIELDS, INTERVALS,
                             LEVEL3, LEVEL4, LEVEL4_CODE, SLICES, WORDS, AclModel, Result)
from model.table_compiler import TableError, compile_table, first_match

WILDCARD = [(0, (1 << width) - 1) for width in FIELD_WIDTHS]


def check_lookups(rules, table, model, keys):
    hits = 0
    for key in keys:
        for field, value in enumerate(key):
            assert model.search(field, value)[0] == bisect_right(table.boundaries[field], value)
        result = model.lookup(key)
        assert result == first_match(rules, key), key
        hits += result.hit
    return hits


def port_rules(points):
    """One rule per interval between consecutive points of field 2, the last up to the top."""
    top = (1 << FIELD_WIDTHS[2]) - 1
    ends = [point - 1 for point in points[1:]] + [top]
    return [tuple(WILDCARD[:2] + [(low, high)] + WILDCARD[3:]) for low, high in zip(points, ends)]


def test_full_tree_every_port():
    top = (1 << FIELD_WIDTHS[2]) - 1
    generator = random.Random(3)
    points = sorted({1, 2, top} | set(generator.sample(range(3, top), 252)))
    assert len(points) == 255
    rules = port_rules(points)
    table = compile_table(rules)
    assert table.boundaries[2] == points
    model = loaded_model(table)

    for value in range(top + 1):
        assert model.search(2, value)[0] == bisect_right(points, value)
    keys = [[0, top, value, 5] for value in sorted({0, top} | set(points) | {p - 1 for p in points})]
    hits = check_lookups(rules, table, model, keys)
    assert hits == len(keys) - 1

    extra = next(value for value in range(3, top) if value not in points)
    with pytest.raises(TableError, match="field 2 needs 256 boundaries"):
        compile_table(port_rules(sorted(points + [extra])))


@pytest.mark.parametrize("seed, count", [(1, 960), (2, 960), (3, 40)])
def test_random_tables(seed, count):
    rules = random_rules(seed, count)
    table = compile_table(rules)
    model = loaded_model(table)
    keys = sample_keys(rules, table.boundaries, seed, 300)
    hits = check_lookups(rules, table, model, keys)
    assert 300 <= hits < len(keys)


@pytest.mark.parametrize("name", ["full_table", "sparse_table"])
def test_summary_bits_cover_bitmaps(name, request):
    model = request.getfixturevalue(name)[2]
    for field in range(FIELDS):
        for interval in range(INTERVALS):
            summary = LEVEL4_CODE.decode(model.level4[field][interval // 4])[0] >> (96 + 8 * (interval % 4))
            for slice in range(SLICES):
                for word in range(WORDS):
                    rules_here = model.bitmap[slice][field][word][interval] & BITMAP_CODE.data_mask
                    assert bool(summary >> (2 * slice + word) & 1) == (rules_here != 0)


def test_rejected_tables():
    with pytest.raises(TableError, match="rule 1 field 3"):
        compile_table([tuple(WILDCARD), tuple(WILDCARD[:3] + [(5, 1 << 24)])])
    with pytest.raises(TableError, match="rule 0 field 0"):
        compile_table([tuple([(9, 8)] + WILDCARD[1:])])
    with pytest.raises(TableError, match="961 rules"):
        compile_table([None] * 961)


def test_clear_misses_everything(full_table, full_model):
    rules, table, _ = full_table
    keys = sample_keys(rules, table.boundaries, 11, 200)
    assert sum(full_model.lookup(key).hit for key in keys) > 200

    full_model.clear()
    for key in keys:
        assert full_model.lookup(key) == Result(False, 0, False)
    for kind, addresses in ((BITMAP, 256), (LEVEL3, 64), (LEVEL4, 64), (BOUNDARY, 15)):
        for address in range(addresses):
            assert full_model.read(kind, 3, 3, 1, address) == (0, CLEAN)


def test_load_after_clear_gives_miss_or_new_result(full_table):
    rules, _, final = full_table
    table = compile_table(rules, after_clear=True)
    assert len(table.commands) < len(full_table[1].commands)
    keys = sample_keys(rules, table.boundaries, 12, 40)[:80]
    expected = [final.lookup(key) for key in keys]
    miss = Result(False, 0, False)

    model = AclModel()
    for number, command in enumerate(table.commands):
        model.write(*command)
        if number % 97 == 0 or command.kind == LEVEL4:
            for key, result in zip(keys, expected):
                assert model.lookup(key) in (miss, result)
    assert (model.boundary, model.level3[:16], model.level4, model.bitmap) == \
        (final.boundary, final.level3[:16], final.level4, final.bitmap)
