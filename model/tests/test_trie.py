# ============================================================================
# test_trie.py -- trie entries, walk and subtrie capacity
# ============================================================================
import pytest
from conftest import P

from hrs.compiler import compile_rules
from hrs.params import NODES_PER_LEVEL
from hrs.rules import CompileError, Rule
from hrs.trie import FieldTrie, walk


def test_entry_labels_and_children(review_rules):
    tables = compile_rules(review_rules)
    label = tables.label
    src = tables.images["src"]

    # 10.1.2.200: /8 at level 0, nothing at level 1, /25 at level 2
    labels = walk(src, P("10.1.2.200").value)
    assert labels == [label("src", P("10.0.0.0/8")), None,
                      label("src", P("10.1.2.128/25")), None]

    # 10.1.2.5 falls outside the /25 and gets the /24
    assert walk(src, P("10.1.2.5").value)[2] == label("src", P("10.1.2.0/24"))

    # outside 10/8 only the /0 remains
    assert walk(src, P("11.0.0.1").value) == [label("src", P("0.0.0.0/0")), None, None, None]


def test_word_layout():
    trie = FieldTrie("src", [P("128.0.0.0/11"), P("128.32.0.0/11")])
    images = trie.image({P("128.0.0.0/11"): 5, P("128.32.0.0/11"): 0x7ff})
    # entries 1024 and 1025 share word 512, the odd one in bits 35:18
    assert images[0][512] == (1 << 11 | 5) | (1 << 11 | 0x7ff) << 18
    assert not any(images[0][1024:])


def _subtrie_rules(level, count):
    # one deep prefix in each of count different parent blocks of the level
    rules = []
    for number in range(count):
        if level == 1:
            prefix = P(f"{number}.16.0.0/16")
        elif level == 2:
            prefix = P(f"10.{number // 4}.{(number % 4) * 64}.0/24")
        else:
            prefix = P(f"10.0.{number // 2}.{(number % 2) * 128}/28")
        rules.append(Rule(prefix, P("20.0.0.0/8"), rule_id=number))
    return rules


@pytest.mark.parametrize("level", [1, 2, 3])
def test_subtrie_limit(level):
    tables = compile_rules(_subtrie_rules(level, NODES_PER_LEVEL))
    assert len(tables.tries["src"].nodes[level]) == NODES_PER_LEVEL
    with pytest.raises(CompileError, match=f"level {level} needs 33 subtries"):
        compile_rules(_subtrie_rules(level, NODES_PER_LEVEL + 1))
