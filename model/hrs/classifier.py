# ============================================================================
# classifier.py -- table lookup model and brute-force comparison
# ============================================================================
from dataclasses import dataclass, field

from .hashes import label_bank, pair_key
from .params import GROUPS, MAX_MATCHES
from .rules import brute_force
from .trie import walk

NO_ID = 0xffff


@dataclass
class Probe:
    pair: int
    key: int
    bank: int
    passed: bool
    records: list = field(default_factory=list)

    @property
    def ids(self):
        return [rule_id for record in self.records for rule_id in record]


@dataclass
class Result:
    handle: int
    src_labels: list
    dst_labels: list
    probes: list

    @property
    def ids(self):
        return [rule_id for probe in self.probes for rule_id in probe.ids]

    @property
    def count(self):
        return min(len(self.ids), MAX_MATCHES)

    @property
    def overflow(self):
        return len(self.ids) > MAX_MATCHES

    def expected(self):
        # An overflow packet keeps whichever ten IDs arrive first, so its slots
        # are left at NO_ID and the testbench checks them against the match set.
        if self.overflow:
            slots = [NO_ID] * MAX_MATCHES
        else:
            slots = sorted(self.ids) + [NO_ID] * (MAX_MATCHES - len(self.ids))
        return self.handle, self.count, int(self.overflow), slots


def verify(bank, key, header):
    first, rows = bank.bucket(key)
    if rows == 0:
        return [[]]
    records = []
    src_label, dst_label = key >> 13, key & 0x1fff
    for row in range(first, first + rows):
        found = [entry.rule_id for entry in bank.row(row)
                 if entry is not None and entry.matches(src_label, dst_label, header.src_port,
                                                        header.dst_port, header.protocol)]
        if found or row == first + rows - 1:
            records.append(found)
    return records


def classify(state, header):
    src = walk(state.images["src"], header.src)
    dst = walk(state.images["dst"], header.dst)
    probes = []
    for src_group in range(GROUPS):
        for dst_group in range(GROUPS):
            if src[src_group] is None or dst[dst_group] is None:
                continue
            key = pair_key(src[src_group], dst[dst_group])
            bank = state.banks[label_bank(src[src_group], dst[dst_group])]
            probe = Probe(src_group * 4 + dst_group, key, bank.number, bank.passes(key))
            if probe.passed:
                probe.records = verify(bank, key, header)
            probes.append(probe)
    return Result(header.handle, src, dst, probes)


def mismatches(state, rules, headers):
    found = []
    for header in headers:
        model = sorted(classify(state, header).ids)
        expected = brute_force(rules, header)
        if model != expected:
            found.append((header, model, expected))
    return found


def traffic_statistics(state, headers):
    probes = passed = passed_empty = matches = records = 0
    most = 0
    bank_cycles = [0] * len(state.banks)
    bank_records = [0] * len(state.banks)
    for header in headers:
        result = classify(state, header)
        probes += len(result.probes)
        for probe in result.probes:
            if not probe.passed:
                continue
            passed += 1
            passed_empty += not probe.ids
            records += len(probe.records)
            # back to back, a probe costs one verify cycle a row, an empty bucket one
            bank_cycles[probe.bank] += max(state.banks[probe.bank].bucket(probe.key)[1], 1)
            bank_records[probe.bank] += len(probe.records)
        matches += len(result.ids)
        most = max(most, len(result.ids))
    count = len(headers)
    return {
        "packets": count,
        "probes_per_packet": probes / count,
        "passed_fraction": passed / probes if probes else 0.0,
        "passed_without_match_fraction": passed_empty / probes if probes else 0.0,
        "matches_per_packet": matches / count,
        "most_matches": most,
        "records_per_packet": records / count,
        "busiest_bank_cycles": max(bank_cycles) / count,
        "busiest_bank_records": max(bank_records) / count,
    }
