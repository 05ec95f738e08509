# ============================================================================
# casefiles.py -- hex files of a testbench case
# ============================================================================
from pathlib import Path

from .classifier import NO_ID

MATCH_SET_IDS = 16


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as out:
        for word in words:
            if word >> width:
                raise ValueError(f"{path}: word 0x{word:x} wider than {width} bits")
            out.write(f"{word:0{digits}x}\n")


def apb_word(write):
    offset, value = write
    return offset << 32 | value


def expected_word(record):
    handle, count, overflow, slots = record
    word = handle << 16 | count << 8 | overflow
    for slot in slots:
        word = word << 16 | slot
    return word


def match_set_word(ids):
    if len(ids) > MATCH_SET_IDS:
        raise ValueError(f"match set of {len(ids)} IDs, limit {MATCH_SET_IDS}")
    word = 0
    for rule_id in sorted(ids) + [NO_ID] * (MATCH_SET_IDS - len(ids)):
        word = word << 16 | rule_id
    return word


def write_case(directory, readme, apb, headers, expected, update=(), update_start=0,
               expected_new=None, match_sets=None):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for old in directory.glob("*.hex"):
        old.unlink()
    write_hex(directory / "counts.hex",
              [len(apb), len(headers), len(update), update_start], 32)
    write_hex(directory / "apb.hex", [apb_word(write) for write in apb], 48)
    write_hex(directory / "packets.hex", [header.encode() for header in headers], 120)
    write_hex(directory / "expected.hex", [expected_word(record) for record in expected], 192)
    if update:
        write_hex(directory / "update.hex", [apb_word(write) for write in update], 48)
    if expected_new is not None:
        write_hex(directory / "expected_new.hex",
                  [expected_word(record) for record in expected_new], 192)
    if match_sets is not None:
        write_hex(directory / "matchset.hex", [match_set_word(ids) for ids in match_sets], 256)
    (directory / "README.txt").write_text("\n".join(readme) + "\n")
