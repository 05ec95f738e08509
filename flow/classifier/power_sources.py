#!/usr/bin/env python3
# ============================================================================
# power_sources.py -- bump feed points for the sign-off configuration
# ============================================================================
"""Usage: power_sources.py --def LAYOUT.def --bumps VDD=FILE VSS=FILE [--layer M9] [--along 6]

Prints the [power] sources of signoff/classifier.toml. Each bump of a bump
file (x, y, width, volts, as the IR estimate writes them) feeds its net at
every strap of that net on the layer that crosses it, at the bump's middle
and the given distance either side along the strap.
"""
import argparse
import re
import sys


def stripes(path, layer):
    """Centre lines of the vertical stripes of each supply net on a layer."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    found = {}
    for item in section.split(";"):
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pattern = r"%s\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)" % layer
        for width, x0, y0, x1, y1 in re.findall(pattern, item):
            if x0 == x1:
                found.setdefault(words[1], []).append(
                    (int(x0) / units, int(width) / units, int(y0) / units, int(y1) / units))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--bumps", nargs="+", required=True, help="NET=FILE")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--along", type=float, default=6.0)
    args = parser.parse_args()

    straps = stripes(args.layout, args.layer)
    for entry in args.bumps:
        net, path = entry.split("=", 1)
        if net not in straps:
            sys.exit(f"power_sources: no {args.layer} stripes of {net} in {args.layout}")
        points = []
        for line in open(path):
            x, y, width, _ = (float(value) for value in line.split(","))
            crossing = [s for s in straps[net] if abs(s[0] - x) <= (width + s[1]) / 2 and s[2] <= y <= s[3]]
            if not crossing:
                sys.exit(f"power_sources: the {net} bump at {x}, {y} meets no {args.layer} stripe")
            for strap in crossing:
                for offset in (-args.along, 0.0, args.along):
                    points.append(f'["{args.layer}", {strap[0]:.3f}, {y + offset:.3f}]')
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("    " + ", ".join(points[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
