# ============================================================================
# numbering.py -- label residues for bank balance and spread
# ============================================================================
import random

from .params import BANK_CROSSPRODUCTS, BANK_ENTRIES, BANKS, LABELS_PER_RESIDUE

OVERLOAD_WEIGHT = 1 << 24
SEARCH_PASSES = 60


class _Search:
    def __init__(self, labels, pairs, units, seed):
        # labels[side] holds the group of each label, a unit is (members, bases)
        self.labels = labels
        self.pairs = pairs
        self.units = [members for members, _ in units]
        self.bases = [bases for _, bases in units]
        self.random = random.Random(seed)

        self.unit_of = [[None] * len(groups) for groups in labels]
        self.offset = [[0] * len(groups) for groups in labels]
        for unit, members in enumerate(self.units):
            for side, label, offset in members:
                self.unit_of[side][label] = unit
                self.offset[side][label] = offset

        # pairs seen from each unit: (pair, side of the unit, label of the unit)
        self.unit_pairs = [[] for _ in self.units]
        for number, (src, dst, _) in enumerate(pairs):
            self.unit_pairs[self.unit_of[0][src]].append((number, 0, src))
            self.unit_pairs[self.unit_of[1][dst]].append((number, 1, dst))

        self.base = [None] * len(self.units)
        self.residue = [[0] * len(groups) for groups in labels]
        self.used = {}
        self.entries = [0] * BANKS
        self.crossproducts = [0] * BANKS

    def _other(self, pair, side):
        src, dst, _ = self.pairs[pair]
        if side == 0:
            return self.residue[1][dst], self.base[self.unit_of[1][dst]] is not None
        return self.residue[0][src], self.base[self.unit_of[0][src]] is not None

    @staticmethod
    def cost(entries, crossproducts):
        total = 0
        for load in entries:
            total += load * load + OVERLOAD_WEIGHT * max(0, load - BANK_ENTRIES)
        for load in crossproducts:
            total += load * load + OVERLOAD_WEIGHT * max(0, load - BANK_CROSSPRODUCTS)
        return total

    def _fits_labels(self, unit, base):
        change = {}
        for side, label, offset in self.units[unit]:
            group = self.labels[side][label]
            if self.base[unit] is not None:
                old = (side, group, self.residue[side][label])
                change[old] = change.get(old, 0) - 1
            new = (side, group, (base + offset) & 7)
            change[new] = change.get(new, 0) + 1
        return all(self.used.get(slot, 0) + delta <= LABELS_PER_RESIDUE
                   for slot, delta in change.items())

    def _delta(self, unit, base):
        entries = self.entries[:]
        crossproducts = self.crossproducts[:]
        placed = self.base[unit] is not None
        for pair, side, label in self.unit_pairs[unit]:
            other, other_placed = self._other(pair, side)
            if not other_placed:
                continue
            weight = self.pairs[pair][2]
            if placed:
                old = (self.residue[side][label] + other) & 7
                entries[old] -= weight
                crossproducts[old] -= 1
            new = (base + self.offset[side][label] + other) & 7
            entries[new] += weight
            crossproducts[new] += 1
        return entries, crossproducts

    def _apply(self, unit, base, entries, crossproducts):
        for side, label, offset in self.units[unit]:
            group = self.labels[side][label]
            if self.base[unit] is not None:
                old = (side, group, self.residue[side][label])
                self.used[old] -= 1
            residue = (base + offset) & 7
            self.residue[side][label] = residue
            slot = (side, group, residue)
            self.used[slot] = self.used.get(slot, 0) + 1
        self.base[unit] = base
        self.entries = entries
        self.crossproducts = crossproducts

    def _best(self, unit):
        best = None
        current = self.base[unit]
        for base in self.bases[unit]:
            if base == current or not self._fits_labels(unit, base):
                continue
            entries, crossproducts = self._delta(unit, base)
            score = self.cost(entries, crossproducts)
            if best is None or score < best[0]:
                best = (score, base, entries, crossproducts)
        return best

    def seed_bases(self, start):
        weight = [sum(self.pairs[pair][2] for pair, _, _ in pairs) for pairs in self.unit_pairs]
        order = sorted(range(len(self.units)), key=lambda unit: (-weight[unit], unit))
        for unit in order:
            if start is not None and start[unit] in self.bases[unit] \
                    and self._fits_labels(unit, start[unit]):
                entries, crossproducts = self._delta(unit, start[unit])
                self._apply(unit, start[unit], entries, crossproducts)
                continue
            best = self._best(unit)
            if best is None:
                raise ValueError("label numbering ran out of label numbers")
            self._apply(unit, *best[1:])

    def improve(self):
        order = list(range(len(self.units)))
        for _ in range(SEARCH_PASSES):
            moved = False
            self.random.shuffle(order)
            for unit in order:
                best = self._best(unit)
                if best is not None and best[0] < self.cost(self.entries, self.crossproducts):
                    self._apply(unit, *best[1:])
                    moved = True
            if not moved:
                break

    def fits(self):
        return max(self.entries) <= BANK_ENTRIES and max(self.crossproducts) <= BANK_CROSSPRODUCTS


def _structured_units(labels, src_parent):
    units = []
    root_unit = {}
    for label, group in enumerate(labels[0]):
        if src_parent[label] is None or group in (0, 2):
            root_unit[label] = len(units)
            units.append(([(0, label, 0)], tuple(range(BANKS))))
    for label, group in enumerate(labels[0]):
        if label not in root_unit:
            units[root_unit[src_parent[label]]][0].append((0, label, 4))
    for label, group in enumerate(labels[1]):
        units.append(([(1, label, group)], (0, 4)))
    return units


def _free_units(labels):
    return [([(side, label, 0)], tuple(range(BANKS)))
            for side in (0, 1) for label in range(len(labels[side]))]


def assign_residues(labels, src_parent, pairs, seed=1):
    """Give every label a residue (low three bits of its number).

    The structured numbering keeps a source label of group 1 or 3 four banks
    from its parent, and a destination label congruent to its group modulo 4,
    so that the eight pairs of each half packet of a full label set fall in
    eight different banks. A free numbering is tried only when that does not fit.
    """
    structured = _Search(labels, pairs, _structured_units(labels, src_parent), seed)
    try:
        structured.seed_bases(None)
    except ValueError:
        start = None
    else:
        structured.improve()
        if structured.fits():
            return structured.residue, True
        start = [structured.residue[side][label]
                 for side in (0, 1) for label in range(len(labels[side]))]

    free = _Search(labels, pairs, _free_units(labels), seed)
    free.seed_bases(start)
    free.improve()
    return free.residue, False
