# ============================================================================
# compiler.py -- rule compiler for the trie and bank tables
# ============================================================================
from collections import defaultdict

from .hashes import index_hash
from .numbering import assign_residues
from .params import (BANK_ENTRIES, BANKS, BUCKET_ROWS_LIMIT, BUCKET_ROWS_SUSTAINED, FIELDS,
                     GROUPS, LABELS_PER_GROUP, TARGET_INDEX)
from .rules import CompileError
from .tables import RuleEntry, TableState, index_word
from .trie import FieldTrie


class Tables(TableState):
    def __init__(self, rules):
        super().__init__()
        self.rules = list(rules)
        self.tries = {}
        self.numbers = {}
        self.entries = []
        self.structured = True

    def label(self, field, prefix):
        return prefix.group << 11 | self.numbers[field, prefix]

    def buckets(self):
        found = []
        for bank in self.banks:
            for slot, word in enumerate(bank.index):
                if word >> 8 & 0x1f:
                    found.append((bank.number, slot, word & 0xff, word >> 8 & 0x1f))
        return found

    def loads(self):
        entries = [0] * BANKS
        for entry in self.entries:
            entries[entry.bank] += 1
        return [(entries[bank.number], len(bank.keys), bank.rows_used) for bank in self.banks]

    def report(self):
        lines = ["bank  entries  crossproducts  rows"]
        for number, (entries, crossproducts, rows) in enumerate(self.loads()):
            lines.append(f"{number:4d}  {entries:7d}  {crossproducts:13d}  {rows:4d}")
        lines.append(f"numbering: {'structured' if self.structured else 'free'}")
        large = [bucket for bucket in self.buckets() if bucket[3] > BUCKET_ROWS_SUSTAINED]
        if large:
            lines.append(f"buckets over {BUCKET_ROWS_SUSTAINED} rows:")
            for bank, slot, first, rows in large:
                lines.append(f"  bank {bank}  index 0x{slot:02x}  first row {first:3d}  "
                             f"rows {rows}")
        return "\n".join(lines)


def _check_rules(rules):
    seen = set()
    for rule in rules:
        rule.check()
        if rule.rule_id in seen:
            raise CompileError(f"rule ID {rule.rule_id} used twice")
        seen.add(rule.rule_id)


def spread_rank(rank):
    # Scatter the upper eight bits of the label numbers so that even a small
    # rule set drives every bit of the pair key and of its hashes.
    return (rank * 0x9d + 0x35) & 0xff


def _number_labels(tables, label_prefixes, residues):
    for side, field in enumerate(FIELDS):
        by_group = defaultdict(lambda: defaultdict(list))
        for label, prefix in enumerate(label_prefixes[side]):
            by_group[prefix.group][residues[side][label]].append(prefix)
        for group, classes in by_group.items():
            for residue, prefixes in classes.items():
                for rank, prefix in enumerate(sorted(prefixes)):
                    tables.numbers[field, prefix] = spread_rank(rank) << 3 | residue


def _build_bank(bank, entries):
    if len(entries) > BANK_ENTRIES:
        raise CompileError(f"bank {bank.number}: {len(entries)} rule entries, "
                           f"limit {BANK_ENTRIES}")
    bank.load_filter(entry.key for entry in entries)

    buckets = defaultdict(list)
    for entry in entries:
        buckets[index_hash(entry.key)].append(entry)

    # Place even buckets first and then the odd ones back to back, so an odd
    # bucket shares its last row with the next one; the label compare keeps
    # the neighbour's rule from matching, and no bucket costs an extra row.
    order = sorted(buckets, key=lambda slot: (len(buckets[slot]) % 2, slot))
    slot_count = sum(len(found) for found in buckets.values())
    bank.allocate_rows((slot_count + 1) // 2)
    slot = 0
    for index_slot in order:
        members = sorted(buckets[index_slot], key=lambda entry: (entry.key, entry.rule_id))
        first_row = slot // 2
        rows = (slot % 2 + len(members) + 1) // 2
        if rows > BUCKET_ROWS_LIMIT:
            raise CompileError(f"bank {bank.number}: bucket at index 0x{index_slot:02x} "
                               f"needs {rows} rows, limit {BUCKET_ROWS_LIMIT}")
        for entry in members:
            bank.rules[slot % 2][slot // 2] = entry.encode()
            slot += 1
        bank.write(TARGET_INDEX, index_slot, index_word(first_row, rows))


def compile_rules(rules, seed=1):
    _check_rules(rules)
    tables = Tables(rules)

    # tries and labels
    label_prefixes = []
    for field in FIELDS:
        trie = FieldTrie(field, [getattr(rule, field) for rule in rules])
        tables.tries[field] = trie
        for group in range(GROUPS):
            if len(trie.labeled[group]) > LABELS_PER_GROUP:
                raise CompileError(f"{field} group {group}: {len(trie.labeled[group])} labels, "
                                   f"limit {LABELS_PER_GROUP}")
        label_prefixes.append([prefix for group in trie.labeled for prefix in group])
    label_of = [{prefix: label for label, prefix in enumerate(prefixes)}
                for prefixes in label_prefixes]

    # rule entries, with the rules of hidden prefixes copied under longer labels
    placed = []
    pair_entries = defaultdict(int)
    for rule in rules:
        for src in tables.tries["src"].covered_labels(rule.src):
            for dst in tables.tries["dst"].covered_labels(rule.dst):
                pair = (label_of[0][src], label_of[1][dst])
                placed.append((pair, rule))
                pair_entries[pair] += 1

    # numbering
    groups = [[prefix.group for prefix in prefixes] for prefixes in label_prefixes]
    src_trie = tables.tries["src"]
    src_parent = []
    for prefix in label_prefixes[0]:
        parent = src_trie.parent(prefix)
        src_parent.append(None if parent is None else label_of[0][parent])
    pairs = [(src, dst, count) for (src, dst), count in sorted(pair_entries.items())]
    try:
        residues, tables.structured = assign_residues(groups, src_parent, pairs, seed)
    except ValueError as error:
        raise CompileError(str(error)) from None
    _number_labels(tables, label_prefixes, residues)

    # bank tables
    per_bank = defaultdict(list)
    for (src, dst), rule in placed:
        entry = RuleEntry(tables.label("src", label_prefixes[0][src]),
                          tables.label("dst", label_prefixes[1][dst]),
                          rule.src_ports, rule.dst_ports, rule.protocol, rule.rule_id)
        tables.entries.append(entry)
        per_bank[entry.bank].append(entry)
    overfull = [bank for bank in range(BANKS) if len(per_bank[bank]) > BANK_ENTRIES]
    if overfull:
        loads = ", ".join(str(len(per_bank[bank])) for bank in range(BANKS))
        raise CompileError(f"bank {overfull[0]} holds {len(per_bank[overfull[0]])} rule "
                           f"entries, limit {BANK_ENTRIES} (bank loads {loads})")
    for bank in tables.banks:
        _build_bank(bank, per_bank[bank.number])

    # trie images
    for field in FIELDS:
        numbers = {prefix: number for (name, prefix), number in tables.numbers.items()
                   if name == field}
        tables.images[field] = tables.tries[field].image(numbers)
    return tables
