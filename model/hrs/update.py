# ============================================================================
# update.py -- table updates applied while traffic runs
# ============================================================================
from .hashes import index_hash
from .params import BUCKET_ROWS_LIMIT, TARGET_INDEX, TARGET_RULE
from .rules import CompileError
from .tables import BankWrite, CounterAdd, index_word


def bucket_entries(bank, index_slot):
    word = bank.index[index_slot]
    first, rows = word & 0xff, word >> 8 & 0x1f
    return [entry for row in range(first, first + rows) for entry in bank.row(row)
            if entry is not None and index_hash(entry.key) == index_slot]


def _apply(state, commands):
    for command in commands:
        state.apply(command)
    return commands


def replace_entry(state, bank, row, slot, entry):
    return _apply(state, [BankWrite(bank, TARGET_RULE[slot], row, entry.encode())])


def rebuild_bucket(state, bank, index_slot, entries):
    # The new rows go to unused rows and the index word is written last, so a
    # probe sees either the whole old bucket or the whole new one.
    rows = (len(entries) + 1) // 2
    if rows > BUCKET_ROWS_LIMIT:
        raise CompileError(f"bank {bank}: bucket at index 0x{index_slot:02x} needs {rows} "
                           f"rows, limit {BUCKET_ROWS_LIMIT}")
    first = state.banks[bank].allocate_rows(rows)
    commands = [BankWrite(bank, TARGET_RULE[slot % 2], first + slot // 2, entry.encode())
                for slot, entry in enumerate(entries)]
    commands.append(BankWrite(bank, TARGET_INDEX, index_slot, index_word(first, rows)))
    return _apply(state, commands)


def add_crossproduct(state, bank, key):
    state.banks[bank].keys.add(key)
    return _apply(state, [CounterAdd(bank, key)])
