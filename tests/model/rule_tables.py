"""Random rule tables and keys for the model tests."""

import random

from model.acl_model import FIELD_WIDTHS, AclModel


def narrow_range(generator, pool):
    low = generator.randrange(len(pool) - 1)
    return pool[low], pool[min(low + generator.randint(1, 8), len(pool) - 1)]


def random_rules(seed, count, pool_size=100):
    """Rules over a small pool of end points per field, so that boundaries are shared."""
    generator = random.Random(seed)
    pools = []
    for width in FIELD_WIDTHS:
        top = (1 << width) - 1
        pools.append(sorted({0, 1, top - 1, top} | {generator.randrange(top + 1) for _ in range(pool_size)}))

    rules = []
    for _ in range(count):
        if generator.random() < 0.05:
            rules.append(None)
            continue
        rule = []
        for field, width in enumerate(FIELD_WIDTHS):
            choice = generator.random()
            if choice < 0.15:
                rule.append((0, (1 << width) - 1))
            elif choice < 0.4:
                value = generator.choice(pools[field])
                rule.append((value, value))
            else:
                rule.append(narrow_range(generator, pools[field]))
        # no rule matches every key, so that some keys miss
        if all(high - low == (1 << width) - 1 for (low, high), width in zip(rule, FIELD_WIDTHS)):
            rule[0] = narrow_range(generator, pools[0])
        rules.append(tuple(rule))
    return rules


def loaded_model(table):
    model = AclModel()
    for command in table.commands:
        model.write(*command)
    return model


def sample_keys(rules, boundaries, seed, count):
    """Random keys, keys inside random rules, and keys on and below every boundary, 0 and the top."""
    generator = random.Random(seed)
    used = [rule for rule in rules if rule is not None]

    def inside(rule):
        return [generator.choice((low, high, generator.randint(low, high))) for low, high in rule]

    keys = [[generator.randrange(1 << width) for width in FIELD_WIDTHS] for _ in range(count)]
    keys += [inside(generator.choice(used)) for _ in range(count)]
    for field, width in enumerate(FIELD_WIDTHS):
        edges = {0, (1 << width) - 1}
        for boundary in boundaries[field]:
            edges |= {boundary, boundary - 1}
        for value in sorted(edges):
            key = inside(generator.choice(used))
            key[field] = value
            keys.append(key)
    return keys
