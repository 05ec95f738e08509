# ============================================================================
# trie.py -- multibit trie of one address field
# ============================================================================
from .params import (GROUPS, LEVEL_END_BIT, NODE_ENTRIES, NODE_WORDS, NODES_PER_LEVEL,
                     TRIE_WORDS)
from .rules import CompileError


def position(address, level):
    return address >> (32 - LEVEL_END_BIT[level])


def encode_entry(child_valid, child_node, label_valid, number):
    return child_valid << 17 | child_node << 12 | label_valid << 11 | number


class FieldTrie:
    def __init__(self, field, prefixes):
        self.field = field
        prefixes = sorted(set(prefixes), key=lambda p: (p.length, p.value))
        self.prefixes = prefixes

        # subtries per level
        self.nodes = [None]
        for level in range(1, GROUPS):
            parent_end = LEVEL_END_BIT[level - 1]
            blocks = sorted({p.value >> (32 - parent_end) for p in prefixes
                             if p.length > parent_end})
            if len(blocks) > NODES_PER_LEVEL:
                raise CompileError(
                    f"{field} trie level {level} needs {len(blocks)} subtries, "
                    f"limit {NODES_PER_LEVEL}")
            self.nodes.append({block: node for node, block in enumerate(blocks)})

        # longest prefix of each group per entry, shorter lengths painted first
        self.owner = [dict() for _ in range(GROUPS)]
        for prefix in prefixes:
            level = prefix.group
            start, count = self._span(prefix)
            owner = self.owner[level]
            for pos in range(start, start + count):
                owner[pos] = prefix

        self.labeled = [sorted(set(owner.values())) for owner in self.owner]

    @staticmethod
    def _span(prefix):
        end = LEVEL_END_BIT[prefix.group]
        return prefix.value >> (32 - end), 1 << (end - prefix.length)

    def covered_labels(self, prefix):
        start, count = self._span(prefix)
        owner = self.owner[prefix.group]
        return sorted({owner[pos] for pos in range(start, start + count) if pos in owner})

    def parent(self, prefix):
        group = prefix.group
        if group in (1, 3):
            return self.owner[group - 1].get(position(prefix.value, group - 1))
        return None

    def image(self, numbers):
        images = []
        for level in range(GROUPS):
            words = [0] * TRIE_WORDS
            owner = self.owner[level]
            children = self.nodes[level + 1] if level + 1 < GROUPS else {}
            for pos in set(owner) | set(children):
                child = children.get(pos)
                prefix = owner.get(pos)
                entry = encode_entry(child is not None, child or 0, prefix is not None,
                                     numbers[prefix] if prefix is not None else 0)
                if level == 0:
                    index = pos
                    word = index >> 1
                else:
                    index = pos % NODE_ENTRIES
                    word = self.nodes[level][pos // NODE_ENTRIES] * NODE_WORDS + (index >> 1)
                words[word] |= entry << (18 * (index & 1))
            images.append(words)
        return images


def walk(images, address):
    labels = [None] * GROUPS
    node = 0
    for level in range(GROUPS):
        index = position(address, level) % (TRIE_WORDS if level == 0 else NODE_ENTRIES)
        word = images[level][(index >> 1) if level == 0 else node * NODE_WORDS + (index >> 1)]
        entry = word >> (18 * (index & 1)) & 0x3ffff
        if entry >> 11 & 1:
            labels[level] = level << 11 | entry & 0x7ff
        if not entry >> 17 & 1:
            break
        node = entry >> 12 & 0x1f
    return labels
