# ============================================================================
# test_compiler.py -- hidden prefixes, bank balance, limits and buckets
# ============================================================================
import pytest
from conftest import P, headers_for

from hrs.classifier import classify, mismatches
from hrs.compiler import compile_rules
from hrs.params import BANK_CROSSPRODUCTS, BANK_ENTRIES, BANK_ROWS, BANKS
from hrs.rules import CompileError, Header, Rule
from hrs.synthetic import random_rules
from hrs.tables import Bank


# hidden prefixes (R1)
def test_nested_prefix_rule_is_found(review_rules):
    tables = compile_rules(review_rules)
    header = Header(1, P("10.1.2.3").value, P("192.168.1.5").value, 4000, 80, 6)
    assert sorted(classify(tables, header).ids) == [10, 11, 12]


def test_copies_keep_their_rule_id(review_rules):
    tables = compile_rules(review_rules)
    label = tables.label
    copies = {(entry.src_label, entry.dst_label) for entry in tables.entries
              if entry.rule_id == 10}
    # /0 under /8 in the source, /24 under /25 in the destination
    assert copies == {(label("src", src), label("dst", dst))
                      for src in (P("0.0.0.0/0"), P("10.0.0.0/8"))
                      for dst in (P("192.168.1.0/24"), P("192.168.1.128/25"))}
    ids = {entry.rule_id for entry in tables.entries}
    assert ids == {rule.rule_id for rule in review_rules}


def test_hidden_prefixes_agree_with_rules(review_rules):
    tables = compile_rules(review_rules)
    assert not mismatches(tables, review_rules, headers_for(review_rules, 400, 3))


# bank balance (R2)
def test_full_rule_set_balances():
    rules = random_rules(BANKS * BANK_ENTRIES, seed=7)
    tables = compile_rules(rules)
    loads = tables.loads()
    assert [entries for entries, _, _ in loads] == [BANK_ENTRIES] * BANKS
    crossproducts = [count for _, count, _ in loads]
    assert max(crossproducts) - min(crossproducts) <= 8
    assert all(rows <= BANK_ROWS for _, _, rows in loads)
    assert tables.structured
    assert not mismatches(tables, rules, headers_for(rules, 200, 5))


def test_over_capacity_is_rejected():
    # a /0 source copies one rule under every group-0 source label
    rules = random_rules(BANKS * BANK_ENTRIES, seed=7)
    rules[0] = Rule(P("0.0.0.0/0"), rules[0].dst, rule_id=rules[0].rule_id)
    with pytest.raises(CompileError, match=f"limit {BANK_ENTRIES}"):
        compile_rules(rules)


def test_free_numbering_when_structure_cannot_fit():
    # one source label against 1,200 group-0 destinations: two banks only
    # if destination residues stay congruent to their group
    rules = [Rule(P("0.0.0.0/0"), P(f"{number >> 3}.{(number & 7) << 5}.0.0/11"), rule_id=number)
             for number in range(1200)]
    tables = compile_rules(rules)
    assert not tables.structured
    assert max(entries for entries, _, _ in tables.loads()) <= BANK_ENTRIES


def test_crossproduct_limit():
    bank = Bank(0)
    bank.load_filter(range(BANK_CROSSPRODUCTS))
    with pytest.raises(CompileError, match=f"limit {BANK_CROSSPRODUCTS}"):
        bank.load_filter([BANK_CROSSPRODUCTS])


def test_row_limit():
    bank = Bank(3)
    bank.allocate_rows(BANK_ROWS - 2)
    with pytest.raises(CompileError, match=f"limit {BANK_ROWS}"):
        bank.allocate_rows(3)


def test_duplicate_rule_id_is_rejected():
    rule = Rule(P("10.0.0.0/8"), P("20.0.0.0/8"), rule_id=5)
    with pytest.raises(CompileError, match="used twice"):
        compile_rules([rule, Rule(P("11.0.0.0/8"), P("20.0.0.0/8"), rule_id=5)])


# buckets (R3)
def _pair_rules(count):
    return [Rule(P("10.0.0.0/8"), P("20.0.0.0/8"), (0, 0xffff), (port, port), 6, port)
            for port in range(1, count + 1)]


def test_large_bucket_is_reported():
    tables = compile_rules(_pair_rules(8))
    large = [bucket for bucket in tables.buckets() if bucket[3] > 3]
    assert len(large) == 1 and large[0][3] == 4
    assert "buckets over 3 rows" in tables.report()
    assert "buckets over" not in compile_rules(_pair_rules(6)).report()


def test_bucket_over_sixteen_rows_is_rejected():
    compile_rules(_pair_rules(32))
    with pytest.raises(CompileError, match="needs 17 rows, limit 16"):
        compile_rules(_pair_rules(33))


def test_odd_buckets_share_rows():
    rules = random_rules(600, seed=11, per_group=60)
    tables = compile_rules(rules)
    for entries, _, rows in tables.loads():
        assert rows == (entries + 1) // 2
    assert not mismatches(tables, rules, headers_for(rules, 300, 12))


# spread of full label sets
def _chain_rules():
    rules = []
    sources = [P(f"10.{a}.{b}.{c}/{length}") for a, b, c, length in
               ((0, 0, 0, 8), (1, 0, 0, 16), (2, 0, 0, 16), (1, 5, 0, 24), (2, 6, 0, 24),
                (1, 5, 16, 28), (2, 6, 32, 28))]
    destinations = [P(f"20.{a}.{b}.{c}/{length}") for a, b, c, length in
                    ((0, 0, 0, 8), (3, 0, 0, 16), (4, 0, 0, 16), (3, 7, 0, 24), (4, 8, 0, 24),
                     (3, 7, 64, 27), (4, 8, 96, 27))]
    for src in sources:
        for dst in destinations:
            rules.append(Rule(src, dst, rule_id=len(rules)))
    return rules


def test_full_label_sets_spread_over_banks():
    tables = compile_rules(_chain_rules())
    assert tables.structured
    for src in ("10.1.5.17", "10.2.6.40"):
        for dst in ("20.3.7.70", "20.4.8.100"):
            result = classify(tables, Header(0, P(src).value, P(dst).value, 1, 1, 6))
            assert len(result.probes) == 16
            for half in (0, 1):
                banks = {probe.bank for probe in result.probes if probe.pair // 8 == half}
                assert len(banks) == BANKS
