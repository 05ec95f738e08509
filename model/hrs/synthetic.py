# ============================================================================
# synthetic.py -- random rule sets within the trie limits
# ============================================================================
import random

from .params import GROUP_LENGTHS, LEVEL_END_BIT, NODES_PER_LEVEL
from .rules import Prefix, Rule

PROTOCOLS = (6, 17, 1)


def _random_inside(rng, block, block_length, length):
    free_bits = length - block_length
    value = block << (32 - block_length) | rng.getrandbits(free_bits) << (32 - length) \
        if free_bits else block << (32 - block_length)
    return Prefix.make(value, length)


def random_prefixes(rng, per_group, subtries=NODES_PER_LEVEL):
    """Prefixes of all four groups, none nested within its own group."""
    blocks = [None]
    for level in range(1, 4):
        parent_length = LEVEL_END_BIT[level - 1]
        found = set()
        while len(found) < subtries:
            if level == 1:
                found.add(rng.getrandbits(parent_length))
            else:
                upper = rng.choice(sorted(blocks[level - 1]))
                step = parent_length - LEVEL_END_BIT[level - 2]
                found.add(upper << step | rng.getrandbits(step))
        blocks.append(found)

    prefixes = []
    for group, (low, high) in enumerate(GROUP_LENGTHS):
        chosen = []
        attempts = 0
        while len(chosen) < per_group and attempts < 50 * per_group:
            attempts += 1
            length = rng.randint(max(low, 4), high)
            if group == 0:
                prefix = Prefix.make(rng.getrandbits(32), length)
            else:
                block = rng.choice(sorted(blocks[group]))
                prefix = _random_inside(rng, block, LEVEL_END_BIT[group - 1], length)
            if not any(prefix.contains(other) or other.contains(prefix) for other in chosen):
                chosen.append(prefix)
        prefixes.extend(chosen)
    return prefixes


def random_ports(rng):
    kind = rng.random()
    if kind < 0.4:
        return (0, 0xffff)
    if kind < 0.7:
        port = rng.randint(1, 0xffff)
        return (port, port)
    low = rng.randint(0, 0xfff0)
    return (low, rng.randint(low, 0xffff))


def random_rules(count, seed, per_group=250):
    rng = random.Random(seed)
    sources = random_prefixes(rng, per_group)
    destinations = random_prefixes(rng, per_group)
    rules = []
    for rule_id in range(count):
        protocol = rng.choice(PROTOCOLS) if rng.random() < 0.7 else None
        rules.append(Rule(rng.choice(sources), rng.choice(destinations),
                          random_ports(rng), random_ports(rng), protocol, rule_id))
    return rules
