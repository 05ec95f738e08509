# ============================================================================
# conftest.py -- import path and shared fixtures for the model tests
# ============================================================================
import random
import sys
from pathlib import Path

import pytest

MODEL = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(MODEL))

from hrs.rules import Header, Prefix, Rule  # noqa: E402

REPOSITORY = MODEL.parent
P = Prefix.parse


def host(rng, prefix):
    free = 32 - prefix.length
    return prefix.value | (rng.getrandbits(free) if free else 0)


def headers_for(rules, count, seed):
    """Headers aimed at the rules, half of them inside every field of one rule."""
    rng = random.Random(seed)
    headers = []
    for number in range(count):
        rule = rng.choice(rules)
        other = rng.choice(rules)
        inside = rng.random() < 0.5
        src_port = rng.randint(*rule.src_ports) if inside else rng.randint(0, 0xffff)
        dst_port = rng.randint(*rule.dst_ports) if inside else rng.choice((80, 443, 53, 9))
        protocol = rule.protocol if inside and rule.protocol is not None else \
            rng.choice((6, 17, 1))
        headers.append(Header(number, host(rng, rule.src), host(rng, other.dst if not inside
                                                                 else rule.dst),
                              src_port, dst_port, protocol))
    return headers


@pytest.fixture
def review_rules():
    # rule A and rule B of the nested-prefix finding, plus the /24 under /25 case
    return [
        Rule(P("0.0.0.0/0"), P("192.168.1.0/24"), (0, 0xffff), (80, 80), 6, 10),
        Rule(P("10.0.0.0/8"), P("192.168.1.0/24"), (0, 0xffff), (80, 80), 6, 11),
        Rule(P("10.1.2.0/24"), P("0.0.0.0/0"), (0, 0xffff), (0, 0xffff), None, 12),
        Rule(P("10.1.2.128/25"), P("192.168.1.128/25"), (1024, 0xffff), (0, 0xffff), 17, 13),
        Rule(P("10.0.0.0/8"), P("0.0.0.0/0"), (0, 0xffff), (22, 22), 6, 14),
    ]
