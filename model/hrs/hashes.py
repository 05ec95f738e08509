# ============================================================================
# hashes.py -- H3 filter and index hashes of a pair key
# ============================================================================
from .params import FILTER_HASH, INDEX_HASH, KEY_BITS


def h3(constants, key):
    value = 0
    for bit in range(KEY_BITS):
        if key >> bit & 1:
            value ^= constants[bit]
    return value


def _byte_tables(constants):
    tables = []
    for base in range(0, KEY_BITS, 8):
        chunk = constants[base:base + 8]
        table = []
        for byte in range(1 << len(chunk)):
            value = 0
            for bit, constant in enumerate(chunk):
                if byte >> bit & 1:
                    value ^= constant
            table.append(value)
        tables.append(table)
    return tables


# byte-wise lookup tables, same result as h3()
_FILTER_TABLES = [_byte_tables(constants) for constants in FILTER_HASH]
_INDEX_TABLES = _byte_tables(INDEX_HASH)


def _fast(tables, key):
    t0, t1, t2, t3 = tables
    return t0[key & 0xff] ^ t1[key >> 8 & 0xff] ^ t2[key >> 16 & 0xff] ^ t3[key >> 24 & 0x3]


def filter_hash(k, key):
    return _fast(_FILTER_TABLES[k], key)


def filter_hashes(key):
    return tuple(_fast(tables, key) for tables in _FILTER_TABLES)


def index_hash(key):
    return _fast(_INDEX_TABLES, key)


def pair_key(src_label, dst_label):
    return src_label << 13 | dst_label


def label_bank(src_label, dst_label):
    return (src_label + dst_label) & 7
