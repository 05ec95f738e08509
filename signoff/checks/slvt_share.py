#!/usr/bin/env python3
# ============================================================================
# slvt_share.py -- share of SLVT cells in one level's netlist
# ============================================================================
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=32.0)
    args = parser.parse_args()

    try:
        modules = netlist.read(args.netlist)
        if args.top not in modules:
            raise netlist.NetlistError(f"no module {args.top}")
    except (OSError, netlist.NetlistError) as error:
        print(f"check_slvt {args.top}: FAIL (cannot run: {error})")
        return 1

    # Only the level's own standard cells count. Taps, fill and decap carry
    # no logic and are left out, like macros and hardened blocks.
    flavours, others = Counter(), Counter()
    for instance in modules[args.top].instances:
        match = FLAVOUR.search(instance.master)
        if PHYSICAL.match(instance.master):
            continue
        if match:
            flavours[match.group(1)] += 1
        else:
            others[instance.master] += 1

    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / cells if cells else 0.0
    mix = ", ".join(f"{NAMES[tag]} {flavours[tag]}" for tag in ("R", "L", "SL"))
    blocks = ", ".join(f"{count} {name}" for name, count in sorted(others.items()))
    print(f"{args.top}: {cells} standard cells ({mix}); not counted: {blocks or 'nothing'}")
    verdict = "PASS" if cells and share <= args.limit else "FAIL"
    print(f"check_slvt {args.top}: {verdict} (SLVT {share:.1f}% of {cells} standard cells, limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
