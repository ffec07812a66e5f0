"""Compiler from prioritized range rules to Tannate-ACL table writes."""

from bisect import bisect_right
from collections import namedtuple

from .acl_model import (BITMAP, BOUNDARY, FIELD_WIDTHS, FIELDS, INTERVALS, LEVEL3, LEVEL4, RULE_BITS,
                        RULES, SEARCH_WORDS, SLICES, WORDS, Command, Result)

TREE_BOUNDARIES = INTERVALS - 1

Table = namedtuple("Table", "boundaries intervals commands")


class TableError(ValueError):
    pass


def first_match(rules, values):
    """Brute-force classification: the first rule whose ranges hold every field."""
    for index, rule in enumerate(rules):
        if rule is not None and all(low <= value <= high for (low, high), value in zip(rule, values)):
            return Result(True, index, False)
    return Result(False, 0, False)


def field_boundaries(rules, field):
    """Sorted boundaries of one field, padded to 255 with the field's largest value."""
    top = (1 << FIELD_WIDTHS[field]) - 1
    points = set()
    for index, rule in enumerate(rules):
        if rule is None:
            continue
        low, high = rule[field]
        if not 0 <= low <= high <= top:
            raise TableError(f"rule {index} field {field}: range [{low}, {high}] is not within [0, {top}]")
        if low > 0:
            points.add(low)
        if high < top:
            points.add(high + 1)
    if len(points) > TREE_BOUNDARIES:
        raise TableError(f"field {field} needs {len(points)} boundaries, the tree holds {TREE_BOUNDARIES}")
    return sorted(points) + [top] * (TREE_BOUNDARIES - len(points))


def interval_rules(rules, field, boundaries):
    """Rule mask of each interval; intervals that no value reaches stay empty."""
    opens = [0] * (INTERVALS + 1)
    closes = [0] * (INTERVALS + 1)
    for index, rule in enumerate(rules):
        if rule is not None:
            low, high = rule[field]
            opens[bisect_right(boundaries, low)] |= 1 << index
            closes[bisect_right(boundaries, high) + 1] |= 1 << index

    masks = []
    live = 0
    for interval in range(INTERVALS):
        live = (live | opens[interval]) & ~closes[interval]
        reachable = interval == 0 or bisect_right(boundaries, boundaries[interval - 1]) == interval
        masks.append(live if reachable else 0)
    return masks


def pack(values, width=32):
    return sum(value << width * k for k, value in enumerate(values))


def compile_table(rules, after_clear=False):
    """Build the tables for up to 960 rules, rule 0 first in priority.

    Each rule is a tuple of four inclusive (low, high) ranges, or None for an unused number. With
    after_clear the writes of all-zero words are left out, since CLEAR has already written them.
    """
    if len(rules) > RULES:
        raise TableError(f"{len(rules)} rules, the table holds {RULES}")
    boundaries = [field_boundaries(rules, field) for field in range(FIELDS)]
    intervals = [interval_rules(rules, field, boundaries[field]) for field in range(FIELDS)]
    rule_mask = (1 << RULE_BITS) - 1

    bitmaps = []
    for slice in range(SLICES):
        for field in range(FIELDS):
            for word in range(WORDS):
                shift = RULE_BITS * (WORDS * slice + word)
                for interval in range(INTERVALS):
                    data = intervals[field][interval] >> shift & rule_mask
                    bitmaps.append(Command(BITMAP, field, slice, word, interval, data))

    registers = []
    level3 = []
    level4 = []
    for field, bounds in enumerate(boundaries):
        flop = [bounds[64 * k + 63] for k in range(3)]
        flop += [bounds[64 * node + 16 * k + 15] for node in range(4) for k in range(3)]
        registers += [Command(BOUNDARY, field, 0, 0, index, value) for index, value in enumerate(flop)]

        for node in range(16):
            data = pack(bounds[16 * node + 4 * k + 3] for k in range(3))
            level3.append(Command(LEVEL3, field, 0, 0, node, data))

        for node in range(SEARCH_WORDS):
            summary = 0
            for child in range(4):
                rules_here = intervals[field][4 * node + child]
                for slice in range(SLICES):
                    for word in range(WORDS):
                        if rules_here >> (RULE_BITS * (WORDS * slice + word)) & rule_mask:
                            summary |= 1 << (8 * child + 2 * slice + word)
            data = pack(bounds[4 * node:4 * node + 3]) | summary << 96
            level4.append(Command(LEVEL4, field, 0, 0, node, data))

    # level-4 words last, so that a load after CLEAR gives misses until a key's four are written
    commands = bitmaps + registers + level3 + level4
    if after_clear:
        commands = [command for command in commands if command.data != 0]
    return Table(boundaries, intervals, commands)
