# ============================================================================
# apb.py -- APB write sequences for table loads and updates
# ============================================================================
from .params import (CMD_BANK_WRITE, CMD_COUNTER_ADD, CMD_TRIE_WRITE, COUNTER_WORDS,
                     FIELDS, GROUPS, INDEX_WORDS, BANK_ROWS, REG_ADDR, REG_CMD, REG_CTRL,
                     REG_DATA, TARGET_COUNTER, TARGET_INDEX, TARGET_RULE)
from .tables import BankWrite, CounterAdd, CtrlWrite, TableState, TrieWrite


class ApbWriter:
    """Turns commands into register writes, skipping registers that already hold the value."""

    def __init__(self):
        self.writes = []
        self.registers = {}

    def _set(self, offset, value):
        if self.registers.get(offset) != value:
            self.writes.append((offset, value))
            self.registers[offset] = value

    def _data(self, data, words):
        for word in range(words):
            self._set(REG_DATA[word], data >> (32 * word) & 0xffffffff)

    def _start(self, op, bank=0):
        self.writes.append((REG_CMD, op | bank << 4))

    def emit(self, command):
        if isinstance(command, TrieWrite):
            self._set(REG_ADDR, command.row | command.level << 12 | command.field << 15)
            self._data(command.word, 2)
            self._start(CMD_TRIE_WRITE)
        elif isinstance(command, BankWrite):
            self._set(REG_ADDR, command.row | command.target << 12)
            self._data(command.data, 4 if command.target in TARGET_RULE else 2)
            self._start(CMD_BANK_WRITE, command.bank)
        elif isinstance(command, CounterAdd):
            self._data(command.key, 1)
            self._start(CMD_COUNTER_ADD, command.bank)
        elif isinstance(command, CtrlWrite):
            self.writes.append((REG_CTRL, command.value))
        else:
            raise TypeError(f"unknown command {command!r}")

    def emit_all(self, commands):
        for command in commands:
            self.emit(command)
        return self


def write_count(commands):
    return len(ApbWriter().emit_all(commands).writes)


def counter_commands(bank, method):
    adds = [CounterAdd(bank.number, key) for key in sorted(bank.keys)]
    words = [BankWrite(bank.number, target, row, bank.counters[target][row])
             for target in TARGET_COUNTER for row in range(COUNTER_WORDS)
             if bank.counters[target][row]]
    if method == "add":
        return adds
    if method == "words":
        return words
    return adds if write_count(adds) <= write_count(words) else words


def load_commands(state, counter_method="auto"):
    commands = []

    # trie words
    for field_number, field in enumerate(FIELDS):
        for level in range(GROUPS):
            for row, word in enumerate(state.images[field][level]):
                if word:
                    commands.append(TrieWrite(field_number, level, row, word))

    # index and rule rows, banks innermost so ADDR is written once a row
    for row in range(INDEX_WORDS):
        for bank in state.banks:
            if bank.index[row]:
                commands.append(BankWrite(bank.number, TARGET_INDEX, row, bank.index[row]))
    for slot, target in enumerate(TARGET_RULE):
        for row in range(BANK_ROWS):
            for bank in state.banks:
                if bank.rules[slot][row]:
                    commands.append(BankWrite(bank.number, target, row, bank.rules[slot][row]))

    # counters
    for bank in state.banks:
        commands.extend(counter_commands(bank, counter_method))

    commands.append(CtrlWrite(1))
    return commands


def decode_writes(writes):
    registers = {}
    commands = []
    for offset, value in writes:
        if offset == REG_CTRL:
            commands.append(CtrlWrite(value))
            continue
        if offset != REG_CMD:
            registers[offset] = value
            continue
        op = value & 0xf
        bank = value >> 4 & 7
        if op == CMD_COUNTER_ADD:
            commands.append(CounterAdd(bank, registers[REG_DATA[0]] & 0x3ffffff))
            continue
        addr = registers[REG_ADDR]
        if op == CMD_TRIE_WRITE:
            data = registers[REG_DATA[0]] | registers[REG_DATA[1]] << 32
            commands.append(TrieWrite(addr >> 15 & 1, addr >> 12 & 3, addr & 0x7ff,
                                      data & (1 << 39) - 1))
        elif op == CMD_BANK_WRITE:
            target = addr >> 12 & 7
            words = 4 if target in TARGET_RULE else 2
            data = 0
            for word in range(words):
                data |= registers[REG_DATA[word]] << (32 * word)
            commands.append(BankWrite(bank, target, addr & 0xff, data))
        else:
            raise ValueError(f"unexpected command op {op}")
    return commands


def replay(writes, state=None):
    state = state or TableState()
    for command in decode_writes(writes):
        state.apply(command)
    return state

