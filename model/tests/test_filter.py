# ============================================================================
# test_filter.py -- counting filter rate and counter behaviour
# ============================================================================
import random

from hrs.hashes import filter_hashes, pair_key
from hrs.params import BANK_CROSSPRODUCTS, BANK_ENTRIES, BANKS, COUNTER_MAX, COUNTER_WORDS
from hrs.tables import Bank

PROBES_PER_BANK = 25000


def _bank_keys(rng, bank, count, exclude=frozenset()):
    keys = set()
    while len(keys) < count:
        src = rng.getrandbits(13)
        dst = rng.getrandbits(10) << 3 | (bank - src) & 7
        key = pair_key(src, dst)
        if key not in exclude:
            keys.add(key)
    return keys


def expected_rate(keys_per_bank):
    counters = COUNTER_WORDS * 16
    return (1 - (1 - 1 / counters) ** keys_per_bank) ** 3


def measured_rate(keys_per_bank, seed):
    rng = random.Random(seed)
    passed = probes = 0
    for number in range(BANKS):
        bank = Bank(number)
        keys = _bank_keys(rng, number, keys_per_bank)
        bank.load_filter(keys)
        assert all(bank.passes(key) for key in keys)
        for key in _bank_keys(rng, number, PROBES_PER_BANK, keys):
            passed += bank.passes(key)
            probes += 1
    return passed / probes


def test_false_positive_rate_at_full_balanced_load():
    # 1,024 crossproducts a bank, analytic rate 1.08%
    rate = measured_rate(BANK_CROSSPRODUCTS, seed=12)
    assert abs(rate - expected_rate(BANK_CROSSPRODUCTS)) < 0.0015
    assert 0.009 < rate < 0.0125


def test_false_positive_rate_at_full_rule_load():
    # one crossproduct a rule entry: 512 a bank, analytic rate 0.16%
    rate = measured_rate(BANK_ENTRIES, seed=13)
    assert abs(rate - expected_rate(BANK_ENTRIES)) < 0.0006


def test_counters_saturate():
    bank = Bank(0)
    key = 0x155aaaa
    for _ in range(COUNTER_MAX + 5):
        bank.add_key(key)
    assert [bank.counter(number, value) for number, value in enumerate(filter_hashes(key))] \
        == [COUNTER_MAX] * 3
    total = sum(bank.counter(number, value)
                for number in range(3) for value in range(COUNTER_WORDS * 16))
    assert total == 3 * COUNTER_MAX
