# ============================================================================
# tables.py -- rule entries, bank tables and table state
# ============================================================================
from dataclasses import dataclass
from typing import NamedTuple, Optional

from .hashes import filter_hashes, index_hash, label_bank, pair_key
from .params import (BANK_CROSSPRODUCTS, BANK_ROWS, BANKS, COUNTER_MAX, COUNTER_WORDS,
                     FIELDS, GROUPS, INDEX_WORDS, TARGET_INDEX, TARGET_RULE, TRIE_WORDS)
from .rules import CompileError


@dataclass(frozen=True)
class RuleEntry:
    src_label: int
    dst_label: int
    src_ports: tuple
    dst_ports: tuple
    protocol: Optional[int]
    rule_id: int

    @property
    def key(self):
        return pair_key(self.src_label, self.dst_label)

    @property
    def bank(self):
        return label_bank(self.src_label, self.dst_label)

    def encode(self):
        wildcard = self.protocol is None
        return (self.src_label | self.dst_label << 13
                | self.src_ports[0] << 26 | self.src_ports[1] << 42
                | self.dst_ports[0] << 58 | self.dst_ports[1] << 74
                | (0 if wildcard else self.protocol) << 90 | wildcard << 98
                | self.rule_id << 99 | 1 << 111)

    @classmethod
    def decode(cls, bits):
        if not bits >> 111 & 1:
            return None
        protocol = None if bits >> 98 & 1 else bits >> 90 & 0xff
        return cls(bits & 0x1fff, bits >> 13 & 0x1fff,
                   (bits >> 26 & 0xffff, bits >> 42 & 0xffff),
                   (bits >> 58 & 0xffff, bits >> 74 & 0xffff),
                   protocol, bits >> 99 & 0xfff)

    def matches(self, src_label, dst_label, src_port, dst_port, protocol):
        return (self.src_label == src_label and self.dst_label == dst_label
                and self.src_ports[0] <= src_port <= self.src_ports[1]
                and self.dst_ports[0] <= dst_port <= self.dst_ports[1]
                and (self.protocol is None or self.protocol == protocol))


def index_word(first_row, row_count):
    return first_row | row_count << 8


class TrieWrite(NamedTuple):
    field: int
    level: int
    row: int
    word: int


class BankWrite(NamedTuple):
    bank: int
    target: int
    row: int
    data: int


class CounterAdd(NamedTuple):
    bank: int
    key: int


class CtrlWrite(NamedTuple):
    value: int


class Bank:
    def __init__(self, number):
        self.number = number
        self.counters = [[0] * COUNTER_WORDS for _ in range(3)]
        self.index = [0] * INDEX_WORDS
        self.rules = [[0] * BANK_ROWS for _ in TARGET_RULE]
        self.keys = set()
        self.rows_used = 0

    # counting filter
    def counter(self, hash_number, value):
        return self.counters[hash_number][value >> 4] >> (4 * (value & 15)) & 0xf

    def add_key(self, key):
        for hash_number, value in enumerate(filter_hashes(key)):
            count = self.counter(hash_number, value)
            if count < COUNTER_MAX:
                self.counters[hash_number][value >> 4] += 1 << (4 * (value & 15))

    def load_filter(self, keys):
        keys = set(keys) - self.keys
        if len(self.keys) + len(keys) > BANK_CROSSPRODUCTS:
            raise CompileError(
                f"bank {self.number}: {len(self.keys) + len(keys)} crossproducts, "
                f"limit {BANK_CROSSPRODUCTS}")
        for key in sorted(keys):
            self.add_key(key)
        self.keys |= keys

    def passes(self, key):
        return all(self.counter(hash_number, value)
                   for hash_number, value in enumerate(filter_hashes(key)))

    # index and rule rows
    def bucket(self, key):
        word = self.index[index_hash(key)]
        return word & 0xff, word >> 8 & 0x1f

    def row(self, row):
        return tuple(RuleEntry.decode(rules[row]) for rules in self.rules)

    def allocate_rows(self, count):
        first = self.rows_used
        if first + count > BANK_ROWS:
            raise CompileError(f"bank {self.number}: needs {first + count} rule rows, "
                               f"limit {BANK_ROWS}")
        self.rows_used += count
        return first

    def write(self, target, row, data):
        if target == TARGET_INDEX:
            self.index[row] = data & (1 << 64) - 1
        elif target in TARGET_RULE:
            self.rules[target - TARGET_RULE[0]][row] = data
        elif target < 3:
            self.counters[target][row] = data & (1 << 64) - 1


class TableState:
    def __init__(self):
        self.images = {field: [[0] * TRIE_WORDS for _ in range(GROUPS)] for field in FIELDS}
        self.banks = [Bank(number) for number in range(BANKS)]
        self.enabled = False

    def apply(self, command):
        if isinstance(command, TrieWrite):
            self.images[FIELDS[command.field]][command.level][command.row] = command.word
        elif isinstance(command, BankWrite):
            self.banks[command.bank].write(command.target, command.row, command.data)
        elif isinstance(command, CounterAdd):
            self.banks[command.bank].add_key(command.key)
        elif isinstance(command, CtrlWrite):
            self.enabled = bool(command.value & 1)
        else:
            raise TypeError(f"unknown command {command!r}")

    def same_contents(self, other):
        return (self.images == other.images
                and all(mine.counters == theirs.counters and mine.index == theirs.index
                        and mine.rules == theirs.rules
                        for mine, theirs in zip(self.banks, other.banks)))
