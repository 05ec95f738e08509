# ============================================================================
# test_classifier.py -- table model against the brute-force matcher
# ============================================================================
import copy

import pytest
from conftest import P, headers_for

from hrs.classifier import NO_ID, Result, Probe, classify, mismatches
from hrs.compiler import compile_rules
from hrs.hashes import filter_hashes, index_hash
from hrs.params import TARGET_RULE
from hrs.rules import Header, Prefix, Rule
from hrs.synthetic import random_rules
from hrs.tables import RuleEntry


@pytest.fixture(scope="module")
def compiled():
    rules = random_rules(800, seed=21, per_group=80)

    # nested prefixes in both fields, so that copies are part of the set
    extra = []
    for number, rule in enumerate(rules[:40]):
        src = Prefix.make(rule.src.value, max(rule.src.length - 2, 0))
        dst = Prefix.make(rule.dst.value, max(rule.dst.length - 1, 0))
        extra.append(Rule(src, dst, rule.src_ports, rule.dst_ports, rule.protocol, 900 + number))
    rules += extra

    tables = compile_rules(rules)
    headers = headers_for(rules, 800, 22)
    return rules, tables, headers


def _matched(tables, headers):
    for header in headers:
        for probe in classify(tables, header).probes:
            if probe.ids:
                return header, probe
    raise AssertionError("no header matches")


def test_tables_agree_with_rules(compiled):
    rules, tables, headers = compiled
    assert len(tables.entries) > len(rules)
    assert not mismatches(tables, rules, headers)


# each mutation below must make the comparison fail
def test_wrong_rule_id_is_caught(compiled):
    rules, tables, headers = compiled
    header, probe = _matched(tables, headers)
    broken = copy.deepcopy(tables)
    bank = broken.banks[probe.bank]
    first, rows = bank.bucket(probe.key)
    for row in range(first, first + rows):
        for slot, entry in enumerate(bank.row(row)):
            if entry is not None and entry.rule_id == probe.ids[0]:
                wrong = RuleEntry(entry.src_label, entry.dst_label, entry.src_ports,
                                  entry.dst_ports, entry.protocol, entry.rule_id ^ 1)
                bank.write(TARGET_RULE[slot], row, wrong.encode())
    found = mismatches(broken, rules, headers)
    assert header in [bad[0] for bad in found]


def test_cleared_counter_is_caught(compiled):
    rules, tables, headers = compiled
    header, probe = _matched(tables, headers)
    broken = copy.deepcopy(tables)
    value = filter_hashes(probe.key)[1]
    broken.banks[probe.bank].counters[1][value >> 4] &= ~(0xf << 4 * (value & 15))
    assert header in [bad[0] for bad in mismatches(broken, rules, headers)]


def test_cleared_index_is_caught(compiled):
    rules, tables, headers = compiled
    header, probe = _matched(tables, headers)
    broken = copy.deepcopy(tables)
    broken.banks[probe.bank].index[index_hash(probe.key)] = 0
    assert header in [bad[0] for bad in mismatches(broken, rules, headers)]


def test_cleared_trie_word_is_caught(compiled):
    rules, tables, headers = compiled
    header, _ = _matched(tables, headers)
    broken = copy.deepcopy(tables)
    broken.images["dst"][0][header.dst >> 22] = 0
    assert header in [bad[0] for bad in mismatches(broken, rules, headers)]


def test_wrong_expectation_is_caught(compiled):
    rules, tables, headers = compiled
    header, probe = _matched(tables, headers)
    fewer = [rule for rule in rules if rule.rule_id != probe.ids[0]]
    assert header in [bad[0] for bad in mismatches(tables, fewer, headers)]


# hit records
def _row_rules(ports):
    return [Rule(P("10.0.0.0/8"), P("20.0.0.0/8"), (0, 0xffff), (port, port), None, number)
            for number, port in enumerate(ports, 1)]


def test_records_per_row():
    tables = compile_rules(_row_rules([1, 2, 3, 3, 4, 5]))
    header = Header(7, P("10.0.0.1").value, P("20.0.0.1").value, 9, 3, 6)
    probe = classify(tables, header).probes[0]
    # rows (1,2) (3,4) (5,6): the second row matches both, the last row ends the probe
    assert probe.records == [[3, 4], []]

    header = Header(7, P("10.0.0.1").value, P("20.0.0.1").value, 9, 2, 6)
    assert classify(tables, header).probes[0].records == [[2], []]


def test_filtered_and_empty_probes():
    tables = compile_rules(_row_rules([1]))
    header = Header(3, P("10.9.9.9").value, P("20.1.1.1").value, 1, 1, 17)
    result = classify(tables, header)
    assert [probe.ids for probe in result.probes] == [[1]]

    outside = Header(4, P("11.0.0.1").value, P("20.1.1.1").value, 1, 1, 17)
    assert classify(tables, outside).probes == []
    assert classify(tables, outside).expected() == (4, 0, 0, [NO_ID] * 10)


def test_expected_record_with_overflow():
    probes = [Probe(0, 0, 0, True, [[id_number, id_number + 20]]) for id_number in range(6)]
    result = Result(9, [], [], probes)
    assert result.count == 10 and result.overflow
    assert result.expected() == (9, 10, 1, [NO_ID] * 10)

    result = Result(9, [], [], probes[:3])
    assert result.expected() == (9, 6, 0, [0, 1, 2, 20, 21, 22] + [NO_ID] * 4)
