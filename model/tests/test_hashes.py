# ============================================================================
# test_hashes.py -- hash known answers and package constants
# ============================================================================
import re

from conftest import REPOSITORY

from hrs.hashes import filter_hash, filter_hashes, h3, index_hash, label_bank, pair_key
from hrs.params import FILTER_HASH, INDEX_HASH


# expected values XORed by hand from the constant tables
def test_single_bits():
    assert filter_hash(0, 1) == 0x63a
    assert filter_hash(2, 1 << 2) == 0xf94
    assert filter_hash(1, 1 << 25) == 0x520
    assert index_hash(1 << 7) == 0xdf


def test_known_keys():
    # 63a ^ 239
    assert filter_hash(0, 1 | 1 << 25) == 0x403
    # 66e ^ eae
    assert filter_hash(1, 0b11) == 0x8c0
    # cf ^ 42 ^ 05 ^ 19
    assert index_hash(0xf) == 0x91


def test_label_pair_key():
    # source label {1, 5} and destination label {0, 3}: key bits 0, 1, 13, 15, 24
    key = pair_key(1 << 11 | 5, 3)
    assert key == 0x100a003
    # 63a ^ 4ab ^ 23e ^ 2d2 ^ e6f
    assert filter_hash(0, key) == 0xc12
    assert label_bank(1 << 11 | 5, 3) == 0


def test_fast_path_matches_definition():
    for key in (0, 1, 0x3ffffff, 0x2aaaaaa, 0x1555555, 0x123456, 0x3000001):
        assert filter_hashes(key) == tuple(h3(constants, key) for constants in FILTER_HASH)
        assert index_hash(key) == h3(INDEX_HASH, key)


def _package_table(text, name):
    body = re.search(name + r"\s*\[KEY_W\]\s*=\s*'\{(.*?)\};", text, re.S).group(1)
    return tuple(int(value, 16) for value in re.findall(r"'h([0-9a-fA-F]+)", body))


def test_constants_match_rtl_package():
    text = (REPOSITORY / "rtl" / "hrs_pkg.sv").read_text()
    for number in range(3):
        assert _package_table(text, f"FILTER_HASH{number}") == FILTER_HASH[number]
    assert _package_table(text, "INDEX_HASH") == INDEX_HASH
