"""Shared rule tables for the model tests."""

import copy
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.table_compiler import compile_table  # noqa: E402
from rule_tables import loaded_model, random_rules  # noqa: E402


@pytest.fixture(scope="session")
def full_table():
    rules = random_rules(seed=7, count=960)
    table = compile_table(rules)
    return rules, table, loaded_model(table)


@pytest.fixture(scope="session")
def sparse_table():
    rules = random_rules(seed=3, count=40) + [None] * 600 + random_rules(seed=4, count=5)
    table = compile_table(rules)
    return rules, table, loaded_model(table)


@pytest.fixture
def full_model(full_table):
    return copy.deepcopy(full_table[2])
