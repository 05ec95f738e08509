# ============================================================================
# test_apb.py -- APB table image and its replay
# ============================================================================
import pytest
from conftest import headers_for

from hrs.apb import ApbWriter, decode_writes, load_commands, replay
from hrs.classifier import classify
from hrs.compiler import compile_rules
from hrs.params import REG_CMD, REG_CTRL
from hrs.synthetic import random_rules
from hrs.tables import CounterAdd, TrieWrite


@pytest.fixture(scope="module")
def tables():
    return compile_rules(random_rules(300, seed=31, per_group=40))


@pytest.mark.parametrize("method", ["add", "words", "auto"])
def test_image_rebuilds_tables(tables, method):
    writes = ApbWriter().emit_all(load_commands(tables, method)).writes
    state = replay(writes)
    assert state.same_contents(tables)
    assert writes[-1] == (REG_CTRL, 1) and state.enabled
    headers = headers_for(tables.rules, 100, 32)
    assert [classify(state, h).expected() for h in headers] == \
        [classify(tables, h).expected() for h in headers]


def test_fewest_writes(tables):
    commands = load_commands(tables)
    writes = ApbWriter().emit_all(commands).writes

    # only nonzero trie words, one counter add a crossproduct
    nonzero = sum(1 for images in tables.images.values() for level in images for word in level
                  if word)
    assert sum(isinstance(command, TrieWrite) for command in commands) == nonzero
    assert sum(isinstance(command, CounterAdd) for command in commands) == \
        sum(len(bank.keys) for bank in tables.banks)

    # a register is never written again with the value it holds
    held = {}
    for offset, value in writes:
        if offset not in (REG_CMD, REG_CTRL):
            assert held.get(offset) != value
            held[offset] = value
    assert len(decode_writes(writes)) == len(commands)


def test_counter_method_takes_fewer_writes(tables):
    adds = ApbWriter().emit_all(load_commands(tables, "add")).writes
    words = ApbWriter().emit_all(load_commands(tables, "words")).writes
    auto = ApbWriter().emit_all(load_commands(tables)).writes
    assert len(auto) <= min(len(adds), len(words))
