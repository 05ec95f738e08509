diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py	2026-12-22 06:27:59.952774593 +0000
+++ b/model/generate_cases.py	2026-12-22 06:28:50.886041257 +0000
@@ -18,6 +18,7 @@
 from hrs.rules import Header, Prefix, Rule, brute_force
 from hrs.tables import RuleEntry
 from hrs.update import add_crossproduct, bucket_entries, rebuild_bucket, replace_entry
+from stats_cases import write_stats
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ("basic", "workload", "peak", "matches", "update")
@@ -546,6 +547,7 @@
     write_case(directory, case["readme"], case["apb"], case["headers"], case["expected"],
                update=case.get("update", ()), update_start=case.get("update_start", 0),
                expected_new=case.get("expected_new"), match_sets=case.get("match_sets"))
+    write_stats(directory)
 
 
 def main():
diff -ruN a/model/hrs/stats.py b/model/hrs/stats.py
--- a/model/hrs/stats.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/hrs/stats.py	2026-12-22 06:28:16.472183753 +0000
@@ -0,0 +1,111 @@
+# ============================================================================
+# stats.py -- filter statistics counters of release 1.1
+# ============================================================================
+from typing import NamedTuple
+
+from .classifier import classify
+from .params import BANKS
+
+COUNT_BITS = 32
+COUNT_MASK = (1 << COUNT_BITS) - 1
+EVENTS_MAX = BANKS
+PACKET_FIELD_MAX = 0xff
+RECORD_IDS_MAX = 2
+
+
+class Counts(NamedTuple):
+    probes: int
+    passes: int
+    false_positives: int
+
+    def word(self):
+        for value in self:
+            if not 0 <= value <= PACKET_FIELD_MAX:
+                raise ValueError(f"count {value} of {self} does not fit 8 bits")
+        return self.probes << 16 | self.passes << 8 | self.false_positives
+
+    @classmethod
+    def from_word(cls, word):
+        if word >> 24:
+            raise ValueError(f"packet counts 0x{word:x} with bits 31:24 set")
+        return cls(word >> 16 & 0xff, word >> 8 & 0xff, word & 0xff)
+
+    @property
+    def rate(self):
+        return self.false_positives / self.probes if self.probes else 0.0
+
+
+ZERO = Counts(0, 0, 0)
+
+
+# ----------------------------------------------------------------------------
+# Counter arithmetic
+# ----------------------------------------------------------------------------
+def counter_next(count, events, written=None):
+    if not 0 <= events <= EVENTS_MAX:
+        raise ValueError(f"{events} events in one cycle, at most {EVENTS_MAX}")
+    base = count if written is None else written
+    if not 0 <= base <= COUNT_MASK:
+        raise ValueError(f"counter value 0x{base:x} wider than {COUNT_BITS} bits")
+
+    # A write replaces the count, and the events of the same edge add to it.
+    return (base + events) & COUNT_MASK
+
+
+def total(counts, start=ZERO):
+    sums = list(start)
+    for packet in counts:
+        for number, value in enumerate(packet):
+            sums[number] = (sums[number] + value) & COUNT_MASK
+    return Counts(*sums)
+
+
+# ----------------------------------------------------------------------------
+# Hit records and the false-positive flag
+# ----------------------------------------------------------------------------
+def hit_record(ids, done, tag=0):
+    if len(ids) > RECORD_IDS_MAX:
+        raise ValueError(f"hit record of {len(ids)} IDs")
+    word = int(done) << 31 | len(ids) << 29 | tag << 24
+    for shift, rule_id in zip((0, 12), ids):
+        word |= rule_id << shift
+    return word
+
+
+def probe_records(probe):
+    last = len(probe.records) - 1
+    return [hit_record(ids, number == last) for number, ids in enumerate(probe.records)]
+
+
+class RecordFlags:
+    """Per bank, whether an earlier record of the probe under verify carried an ID."""
+
+    def __init__(self):
+        self.earlier_id = [False] * BANKS
+
+    def false_positive(self, bank, record):
+        done = bool(record >> 31 & 1)
+        has_id = (record >> 29 & 3) != 0
+        found = done and not has_id and not self.earlier_id[bank]
+        self.earlier_id[bank] = not done and (self.earlier_id[bank] or has_id)
+        return found
+
+
+# ----------------------------------------------------------------------------
+# Counts of packets
+# ----------------------------------------------------------------------------
+def packet_counts(result, flags=None):
+    flags = flags or RecordFlags()
+    passes = false_positives = 0
+    for probe in result.probes:
+        if not probe.passed:
+            continue
+        passes += 1
+        for record in probe_records(probe):
+            false_positives += flags.false_positive(probe.bank, record)
+    return Counts(len(result.probes), passes, false_positives)
+
+
+def run_counts(state, headers):
+    flags = RecordFlags()
+    return [packet_counts(classify(state, header), flags) for header in headers]
diff -ruN a/model/stats_cases.py b/model/stats_cases.py
--- a/model/stats_cases.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/stats_cases.py	2026-12-22 06:33:55.570895441 +0000
@@ -0,0 +1,190 @@
+#!/usr/bin/env python3
+# ============================================================================
+# stats_cases.py -- filter statistics counts of the testbench cases
+# ============================================================================
+import argparse
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parent))
+
+from hrs.apb import decode_writes, replay
+from hrs.casefiles import expected_word, write_hex
+from hrs.classifier import classify
+from hrs.rules import Header
+from hrs.stats import Counts, packet_counts, run_counts, total
+
+ROOT = Path(__file__).resolve().parent.parent
+
+# The basic and matches runs of the top testbench send every packet twice.
+TESTBENCH_SENDS = {"basic": 2, "matches": 2}
+
+README_MARK = "stats.hex and packet_stats.hex"
+README = [
+    f"{README_MARK} are generated from apb.hex and packets.hex by model/stats_cases.py "
+    "(python3 model/stats_cases.py from the repository root, also run by "
+    "model/generate_cases.py); do not edit. stats.hex holds PROBE_COUNT, PASS_COUNT and "
+    "FALSE_POSITIVE_COUNT at the end of the testbench's run of this case, counted from 0 "
+    "at the core reset with no counter write, and packet_stats.hex one line a packet in "
+    "packets.hex order, {00, probes, passes, false positives}.",
+]
+SENDS_NOTE = ("The run sends every packet of packets.hex {sends} times, so stats.hex counts "
+              "each {sends} times.")
+UPDATE_NOTE = (
+    "The update changes the counts of some packets, so stats.hex is exact for PROBE_COUNT "
+    "only. stats.hex and packet_stats.hex hold the counts with the tables as loaded, and "
+    "stats_new.hex and packet_stats_new.hex those with update.hex applied. A packet gives "
+    "the line of the file pair whose expected result it matched (expected.hex or "
+    "expected_new.hex), which model/stats_cases.py checks after every update write, so a "
+    "run's counts are exact when each packet is counted that way. Whatever the window, "
+    "PASS_COUNT lies from {passes[0]} to {passes[1]} and FALSE_POSITIVE_COUNT from "
+    "{false_positives[0]} to {false_positives[1]}."
+)
+
+
+class StatsError(Exception):
+    pass
+
+
+# ----------------------------------------------------------------------------
+# Case files
+# ----------------------------------------------------------------------------
+def read_hex(path):
+    return [int(line, 16) for line in Path(path).read_text().split()]
+
+
+def apb_writes(words):
+    return [(word >> 32, word & 0xffffffff) for word in words]
+
+
+def decode_header(word):
+    return Header(word >> 104 & 0xffff, word >> 72 & 0xffffffff, word >> 40 & 0xffffffff,
+                  word >> 24 & 0xffff, word >> 8 & 0xffff, word & 0xff)
+
+
+def read_case(directory):
+    directory = Path(directory)
+    writes, packets, updates, _ = read_hex(directory / "counts.hex")
+    case = {
+        "apb": apb_writes(read_hex(directory / "apb.hex")),
+        "headers": [decode_header(word) for word in read_hex(directory / "packets.hex")],
+        "update": [],
+    }
+    if updates:
+        case["update"] = apb_writes(read_hex(directory / "update.hex"))
+        case["expected"] = read_hex(directory / "expected.hex")
+        case["expected_new"] = read_hex(directory / "expected_new.hex")
+    if (len(case["apb"]), len(case["headers"]), len(case["update"])) != (writes, packets, updates):
+        raise StatsError(f"{directory}: file lengths disagree with counts.hex")
+    return case
+
+
+# ----------------------------------------------------------------------------
+# Update window
+# ----------------------------------------------------------------------------
+def check_update(case, old, new):
+    versions = ({"counts": old, "expected": case["expected"]},
+                {"counts": new, "expected": case["expected_new"]})
+    state = replay(case["apb"])
+    for step, command in enumerate(decode_writes(case["update"])):
+        state.apply(command)
+        for number, header in enumerate(case["headers"]):
+            result = classify(state, header)
+            seen = (packet_counts(result), expected_word(result.expected()))
+            if all(seen != (version["counts"][number], version["expected"][number])
+                   for version in versions):
+                raise StatsError(f"update write {step}: packet {number} gives {seen[0]} "
+                                 f"with a result of neither expected file")
+
+    for number, (before, after) in enumerate(zip(old, new)):
+        if before != after and case["expected"][number] == case["expected_new"][number]:
+            raise StatsError(f"packet {number}: counts change with the update, results do not")
+    if any(before.probes != after.probes for before, after in zip(old, new)):
+        raise StatsError("the update changes probe counts")
+
+    bounds = {}
+    for field in ("passes", "false_positives"):
+        steps = {(getattr(after, field) > getattr(before, field))
+                 - (getattr(after, field) < getattr(before, field))
+                 for before, after in zip(old, new)} - {0}
+        if len(steps) > 1:
+            raise StatsError(f"the update moves {field} both ways")
+        bounds[field] = sorted((getattr(total(old), field), getattr(total(new), field)))
+    return bounds
+
+
+# ----------------------------------------------------------------------------
+# Output
+# ----------------------------------------------------------------------------
+def case_files(directory):
+    directory = Path(directory)
+    case = read_case(directory)
+    sends = TESTBENCH_SENDS.get(directory.name, 1)
+    versions = {"": run_counts(replay(case["apb"]), case["headers"])}
+    notes = list(README)
+    if sends > 1:
+        notes.append(SENDS_NOTE.format(sends=sends))
+    if case["update"]:
+        versions["_new"] = run_counts(replay(case["update"], replay(case["apb"])), case["headers"])
+        notes.append(UPDATE_NOTE.format(**check_update(case, versions[""], versions["_new"])))
+
+    files = {}
+    for suffix, counts in versions.items():
+        files[f"stats{suffix}.hex"] = list(total(counts * sends))
+        files[f"packet_stats{suffix}.hex"] = [packet.word() for packet in counts]
+    return files, notes
+
+
+def write_stats(directory):
+    directory = Path(directory)
+    files, notes = case_files(directory)
+    for name, words in files.items():
+        write_hex(directory / name, words, 32)
+
+    # the notes close the README, so a rerun replaces them
+    readme = directory / "README.txt"
+    lines = readme.read_text().splitlines()
+    end = next((number for number, line in enumerate(lines) if line.startswith(README_MARK)),
+               len(lines))
+    readme.write_text("\n".join(lines[:end] + notes) + "\n")
+    return Counts(*files["stats.hex"])
+
+
+def stats_mismatches(directory):
+    directory = Path(directory)
+    files, _ = case_files(directory)
+    found = []
+    for name, words in files.items():
+        path = directory / name
+        if not path.exists():
+            found.append(f"{name}: missing")
+            continue
+        written = read_hex(path)
+        if len(written) != len(words):
+            found.append(f"{name}: {len(written)} lines, model {len(words)}")
+        found += [f"{name} line {number}: {seen:08x}, model {model:08x}"
+                  for number, (seen, model) in enumerate(zip(written, words)) if seen != model]
+    return found
+
+
+def case_directories(root):
+    return sorted(path.parent for path in Path(root).glob("*/packets.hex"))
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Write the filter statistics of each case.")
+    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases")
+    parser.add_argument("--quiet", action="store_true")
+    arguments = parser.parse_args()
+    directories = case_directories(arguments.cases)
+    if not directories:
+        parser.error(f"no case with packets.hex under {arguments.cases}")
+    for directory in directories:
+        counts = write_stats(directory)
+        if not arguments.quiet:
+            print(f"{directory.name:10s} probes {counts.probes:7d}  passes {counts.passes:6d}  "
+                  f"false positives {counts.false_positives:5d}  rate {100 * counts.rate:.2f}%")
+
+
+if __name__ == "__main__":
+    main()
diff -ruN a/model/tests/test_stats.py b/model/tests/test_stats.py
--- a/model/tests/test_stats.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/tests/test_stats.py	2026-12-22 06:29:20.732185003 +0000
@@ -0,0 +1,184 @@
+# ============================================================================
+# test_stats.py -- filter statistics counters and case counts
+# ============================================================================
+import shutil
+
+import pytest
+from conftest import REPOSITORY
+
+import generate_cases
+import stats_cases
+from hrs.classifier import Probe, Result, classify, verify
+from hrs.hashes import index_hash
+from hrs.params import TARGET_INDEX, TARGET_RULE
+from hrs.rules import Header
+from hrs.stats import (COUNT_MASK, Counts, RecordFlags, counter_next, hit_record,
+                       packet_counts, total)
+from hrs.tables import Bank, RuleEntry, index_word
+
+CASES = REPOSITORY / "tests" / "cases"
+KEY = 0x1234567
+HEADER = Header(0, 0, 0, 1000, 80, 6)
+
+
+def _entry(key, dst_port, rule_id):
+    return RuleEntry(key >> 13, key & 0x1fff, (0, 0xffff), (dst_port, dst_port), 6, rule_id)
+
+
+def _bank_with_rows(entries):
+    bank = Bank(0)
+    bank.add_key(KEY)
+    for number, entry in enumerate(entries):
+        bank.write(TARGET_RULE[number % 2], number // 2, entry.encode())
+    if entries:
+        bank.write(TARGET_INDEX, index_hash(KEY), index_word(0, (len(entries) + 1) // 2))
+    return bank
+
+
+def _probe_counts(bank):
+    probe = Probe(0, KEY, bank.number, bank.passes(KEY), verify(bank, KEY, HEADER))
+    return packet_counts(Result(0, [], [], [probe]))
+
+
+# ----------------------------------------------------------------------------
+# Counter arithmetic
+# ----------------------------------------------------------------------------
+def test_counter_wraps():
+    assert counter_next(0xfffffffe, 8) == 0x00000006
+    assert counter_next(COUNT_MASK, 1) == 0
+    assert counter_next(41, 0) == 41
+
+
+def test_write_takes_events_of_its_edge():
+    assert counter_next(1000, 3, written=0) == 3
+    assert counter_next(1000, 0, written=0x12345678) == 0x12345678
+    assert counter_next(5, 8, written=COUNT_MASK) == 7
+
+
+def test_counter_refuses_bad_steps():
+    for events in (-1, 9):
+        with pytest.raises(ValueError):
+            counter_next(0, events)
+    with pytest.raises(ValueError):
+        counter_next(0, 1, written=1 << 32)
+
+
+def test_totals_wrap():
+    assert total([Counts(16, 2, 1)], start=Counts(COUNT_MASK - 3, 0, COUNT_MASK)) == \
+        Counts(12, 2, 0)
+
+
+def test_packet_word():
+    assert Counts(16, 3, 1).word() == 0x00100301
+    assert Counts.from_word(0x00100301) == Counts(16, 3, 1)
+    with pytest.raises(ValueError):
+        Counts(256, 0, 0).word()
+
+
+# ----------------------------------------------------------------------------
+# False-positive flag
+# ----------------------------------------------------------------------------
+def test_flag_on_record_streams():
+    flags = RecordFlags()
+    assert flags.false_positive(0, hit_record([], True))
+    assert not flags.false_positive(0, hit_record([7], True))
+
+    # an empty done record after a record with an ID
+    assert not flags.false_positive(0, hit_record([7, 8], False))
+    assert not flags.false_positive(0, hit_record([], True))
+
+    # the done record clears the flag for the next probe
+    assert flags.false_positive(0, hit_record([], True))
+
+
+def test_flag_is_kept_per_bank():
+    flags = RecordFlags()
+    assert not flags.false_positive(3, hit_record([5], False))
+    assert flags.false_positive(4, hit_record([], True))
+    assert not flags.false_positive(3, hit_record([], True))
+
+
+def test_bucket_without_rows_is_a_false_positive():
+    bank = _bank_with_rows([])
+    assert bank.bucket(KEY) == (0, 0)
+    assert _probe_counts(bank) == Counts(1, 1, 1)
+
+
+def test_rule_failing_on_port_is_a_false_positive():
+    assert _probe_counts(_bank_with_rows([_entry(KEY, 443, 9)])) == Counts(1, 1, 1)
+
+
+def test_match_before_an_empty_last_row():
+    bank = _bank_with_rows([_entry(KEY, 80, 9), _entry(KEY, 81, 10), _entry(KEY, 82, 11)])
+    assert [len(record) for record in verify(bank, KEY, HEADER)] == [1, 0]
+    assert _probe_counts(bank) == Counts(1, 1, 0)
+
+
+def test_rejected_probe():
+    bank = Bank(0)
+    assert not bank.passes(KEY)
+    assert _probe_counts(bank) == Counts(1, 0, 0)
+
+
+# ----------------------------------------------------------------------------
+# Cases
+# ----------------------------------------------------------------------------
+@pytest.fixture(scope="module")
+def workload():
+    return generate_cases.build("workload")
+
+
+def test_false_positives_are_passed_probes_without_ids(workload):
+    tables, headers = workload["tables"], workload["headers"]
+    for header in headers[:400]:
+        result = classify(tables, header)
+        assert packet_counts(result).false_positives == \
+            sum(probe.passed and not probe.ids for probe in result.probes)
+
+
+def test_workload_design_point(workload):
+    tables, headers = workload["tables"], workload["headers"]
+    counts = Counts(*stats_cases.read_hex(CASES / "workload" / "stats.hex"))
+    assert counts.probes == 16 * len(headers)
+    assert 0.007 < counts.rate < 0.013
+
+    # every passed probe without a match is a pair of the rule set
+    for header in headers:
+        for probe in classify(tables, header).probes:
+            if probe.passed and not probe.ids:
+                assert probe.key in tables.banks[probe.bank].keys
+
+
+def test_committed_stats_are_current():
+    directories = stats_cases.case_directories(CASES)
+    assert [directory.name for directory in directories] == sorted(generate_cases.CASES)
+    for directory in directories:
+        assert stats_cases.stats_mismatches(directory) == [], directory.name
+
+
+def test_wrong_count_is_caught(tmp_path):
+    copy = tmp_path / "workload"
+    shutil.copytree(CASES / "workload", copy)
+    lines = (copy / "packet_stats.hex").read_text().splitlines()
+    lines[5] = f"{int(lines[5], 16) + 1:08x}"
+    (copy / "packet_stats.hex").write_text("\n".join(lines) + "\n")
+    (copy / "stats.hex").unlink()
+    assert stats_cases.stats_mismatches(copy) == [
+        "stats.hex: missing",
+        f"packet_stats.hex line 5: {lines[5]}, model {int(lines[5], 16) - 1:08x}",
+    ]
+
+
+def test_update_counts_follow_the_results():
+    case = stats_cases.read_case(CASES / "update")
+    files, notes = stats_cases.case_files(CASES / "update")
+    old = [Counts.from_word(word) for word in files["packet_stats.hex"]]
+    new = [Counts.from_word(word) for word in files["packet_stats_new.hex"]]
+    assert files["stats.hex"][0] == files["stats_new.hex"][0]
+    assert files["stats.hex"][1:] != files["stats_new.hex"][1:]
+
+    # a packet whose counts change but whose result does not must be refused
+    changed = next(number for number, pair in enumerate(zip(old, new)) if pair[0] != pair[1])
+    case["expected_new"][changed] = case["expected"][changed]
+    with pytest.raises(stats_cases.StatsError):
+        stats_cases.check_update(case, old, new)
