# ============================================================================
# test_cases.py -- generated testbench cases and their properties
# ============================================================================
import filecmp

import pytest
from conftest import REPOSITORY

import generate_cases
from hrs.apb import replay
from hrs.classifier import NO_ID, classify, traffic_statistics
from hrs.params import BUCKET_ROWS_SUSTAINED, MAX_MATCHES

LOAD_WRITES = 3000


@pytest.fixture(scope="module")
def built():
    return {name: generate_cases.build(name) for name in generate_cases.CASES}


def test_committed_cases_are_current(built, tmp_path):
    for name, case in built.items():
        generate_cases.write(case, tmp_path / name)
        committed = REPOSITORY / "tests" / "cases" / name
        names = sorted(path.name for path in (tmp_path / name).iterdir())
        assert names == sorted(path.name for path in committed.iterdir()), name
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, committed, names,
                                                   shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


def test_load_images(built):
    for name, case in built.items():
        state = replay(case["apb"])
        assert state.enabled
        # two /0 labels fill 2,048 level-0 words, so basic alone is larger
        limit = 4600 if name == "basic" else LOAD_WRITES
        assert len(case["apb"]) < limit, name
        headers = case["headers"][:64]
        if name != "update":
            assert [classify(state, h).expected() for h in headers] == case["expected"][:64]


def test_basic_covers_hidden_prefixes(built):
    case = built["basic"]
    entries = case["tables"].entries
    assert len(entries) > len(case["rules"])
    results = [classify(case["tables"], header) for header in case["headers"]]
    assert any(not result.ids for result in results)
    assert any(result.src_labels[1:] == [None] * 3 and result.dst_labels[1:] == [None] * 3
               for result in results)
    assert any(probe.passed and not probe.ids for result in results for probe in result.probes)


def test_workload_traffic(built):
    case = built["workload"]
    headers = case["headers"]
    assert len(headers) >= 1200
    flows = [(h.src, h.dst, h.src_port, h.dst_port, h.protocol) for h in headers]
    assert len(set(flows)) >= 200
    for period in range(1, 65):
        repeats = sum(flows[number] == flows[number + period]
                      for number in range(len(flows) - period))
        assert repeats < 0.05 * len(flows), period

    stats = traffic_statistics(case["tables"], headers)
    assert stats["probes_per_packet"] == 16
    assert 0.007 < stats["passed_without_match_fraction"] < 0.013
    assert stats["records_per_packet"] < 4
    assert stats["busiest_bank_cycles"] < 3.3
    assert stats["busiest_bank_records"] < 2
    assert max(rows for _, _, _, rows in case["tables"].buckets()) == BUCKET_ROWS_SUSTAINED


def test_peak_spread(built):
    case = built["peak"]
    # 199 results ahead of the rate window, 1,500 in it, up to 32 tags after it
    assert len(case["headers"]) >= 199 + 1500 + 32
    for header in case["headers"]:
        result = classify(case["tables"], header)
        assert len(result.probes) == 16
        for half in (0, 1):
            banks = [probe.bank for probe in result.probes if probe.pair // 8 == half]
            # lane p mod 8 carries pair p, so both halves fill all eight banks
            assert sorted(banks) == list(range(8))


def test_matches_counts(built):
    case = built["matches"]
    counts = [len(ids) for ids in case["match_sets"]]
    assert all(count in counts for count in range(6, 17))
    assert 0 in counts
    for ids, (_, count, overflow, slots) in zip(case["match_sets"], case["expected"]):
        if len(ids) > MAX_MATCHES:
            assert (count, overflow, slots) == (MAX_MATCHES, 1, [NO_ID] * MAX_MATCHES)
        else:
            assert (count, overflow) == (len(ids), 0)
            assert slots[:count] == ids
    five = [classify(case["tables"], header) for header in case["headers"]
            if header.dst_port == generate_cases.FIVE_ROW_PORT]
    assert five and all([2] * 5 in [[len(r) for r in p.records] for p in result.probes]
                        for result in five)


def test_update_window(built):
    case = built["update"]
    state = replay(case["update"], replay(case["apb"]))
    headers = case["headers"]
    assert [classify(state, h).expected() for h in headers] == case["expected_new"]
    changed = [old != new for old, new in zip(case["expected"], case["expected_new"])]
    assert 0.1 * len(headers) < sum(changed) < 0.9 * len(headers)
    assert case["update_start"] < len(headers) // 4
