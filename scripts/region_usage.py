#!/usr/bin/env python3
# ============================================================================
# region_usage.py -- cells and routing of the top by floorplan region
# ============================================================================
"""Usage: region_usage.py --def FINAL.def --lef LEF... [--partition MASTER] [--trie MASTER]

The regions are derived from the placed partitions and trie SRAMs. Pin
channels, gaps, keep-outs, plain channels and the logic column do not
overlap each other, and the three parts of the spine band lie over them.
The rest is the die outside every region. A cell belongs to a region by
its centre. Wire length counts every net of the NETS section, clocks
included, clipped to the region.
"""
import argparse
import collections
import re
import sys

from def_lines import section_lines, unescape

# First match wins. Cells not listed fall to delay cells by master, or to logic.
NAME_CLASSES = [
    ("hold", "hold"),
    ("rebuffer", "setup"),
    ("split", "setup"),
    ("load_slew", "slew"),
    ("max_length", "slew"),
    ("max_cap", "slew"),
    ("max_fanout", "slew"),
    ("wire", "slew"),
    ("clkbuf", "clock"),
    ("clkload", "clock"),
    ("cts", "clock"),
    ("input", "port"),
    ("output", "port"),
    ("remap", "remap"),
    ("clone", "remap"),
    ("eco_", "eco"),
]
CLASSES = ["hold", "setup", "slew", "clock", "delay", "port", "remap", "eco", "logic"]
CLASS_NAMES = {
    "hold": "hold buffers",
    "setup": "setup repair buffers",
    "slew": "slew and wire repair buffers",
    "clock": "clock tree buffers",
    "delay": "HB delay cells",
    "port": "port buffers",
    "remap": "rebuilt and cloned logic",
    "eco": "ECO cone gates",
    "logic": "synthesized logic and the rest",
}
PHYSICAL = ["tap", "decap", "fill"]
SWAPPED = {"E", "W", "FE", "FW"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lefs(paths):
    macros, layers = {}, {}
    for path in paths:
        macro = layer = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
                macros[macro] = {"class": "", "size": (0.0, 0.0)}
            elif macro and words[:1] == ["CLASS"] and not macros[macro]["class"]:
                macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:1] == ["SIZE"]:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
            elif not macro and words[:1] == ["LAYER"] and len(words) == 2:
                layer = {"name": words[1]}
            elif layer and words[:1] == ["TYPE"]:
                layer["type"] = words[1]
            elif layer and words[:1] == ["DIRECTION"]:
                layer["direction"] = words[1]
            # LEF58 property strings repeat PITCH, so only the first one counts
            elif layer and words[:1] == ["PITCH"] and "pitch" not in layer:
                layer["pitch"] = [float(value) for value in words[1:] if value != ";"]
            elif layer and words[:2] == ["END", layer["name"]]:
                if layer.get("type") == "ROUTING" and "pitch" in layer:
                    pitch = layer["pitch"]
                    across = pitch[-1] if layer.get("direction") == "HORIZONTAL" else pitch[0]
                    layers[layer["name"]] = (layer["direction"], across)
                layer = None
    return macros, layers


def cell_class(name, master):
    for prefix, kind in NAME_CLASSES:
        if name.startswith(prefix):
            return kind, prefix
    if master.startswith("HB"):
        return "delay", "HB master"
    return "logic", ""


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
def derive_regions(die, macros, partition, trie):
    x0, y0, x1, y1 = die
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    banks = [box for master, name, box in macros if master == partition]
    srams = sorted((box, name) for master, name, box in macros if master == trie)
    if not banks or len(srams) != 8:
        raise ValueError("expected partitions and eight %s SRAMs, found %d and %d"
                         % (trie, len(banks), len(srams)))

    # bank columns and the centre block between them
    columns = sorted({(box[0], box[2]) for box in banks})
    west_columns = [column for column in columns if column[1] <= middle_x]
    east_columns = [column for column in columns if column[0] >= middle_x]
    centre = (max(column[1] for column in west_columns), min(column[0] for column in east_columns))
    band = (max(box[3] for box in banks if box[3] <= middle_y), min(box[1] for box in banks if box[1] >= middle_y))

    regions = []
    for side in (west_columns, east_columns):
        for left, right in zip(side, side[1:]):
            name = "plain channel, columns %d-%d" % (columns.index(left), columns.index(right))
            regions.append((name, (left[1], y0, right[0], y1)))

    strips = [srams[:4], srams[4:]]
    edges = []
    for index, strip in enumerate(strips):
        boxes = [box for box, name in strip]
        label = strip[0][1].split(".")[0]
        levels = [re.search(r"\[(\d+)\]", name) for box, name in strip]
        levels = [match.group(1) if match else str(number) for number, match in enumerate(levels)]
        bottom, top = max(box[1] for box in boxes), min(box[3] for box in boxes)
        if index == 0:
            regions.append(("keep-out, " + label, (centre[0], y0, boxes[0][0], y1)))
        pieces = [("pin channel %s-%s" % (levels[0], levels[1]), 0, 1), ("gap", 1, 2),
                  ("pin channel %s-%s" % (levels[2], levels[3]), 2, 3)]
        for name, first, second in pieces:
            regions.append(("%s %s" % (label, name), (boxes[first][2], bottom, boxes[second][0], top)))
        if index == 0:
            regions.append(("logic column", (boxes[3][2], y0, strips[1][0][0][0], y1)))
        else:
            regions.append(("keep-out, " + label, (boxes[3][2], y0, centre[1], y1)))
        edges.append((label, boxes[0][0], boxes[3][2]))

    regions.sort(key=lambda region: region[1][0])
    regions.append(("spine band, west banks", (x0, band[0], centre[0], band[1])))
    regions.append(("spine band, centre block", (centre[0], band[0], centre[1], band[1])))
    regions.append(("spine band, east banks", (centre[1], band[0], x1, band[1])))
    return regions, edges, band


def crossing_lines(die, regions, edges, band):
    x0, y0, x1, y1 = die
    middle = (band[0] + band[1]) / 2
    logic = next(box for name, box in regions if name == "logic column")
    lines = []
    for label, west, east in edges:
        lines.append(("%s west edge, x = %.3f" % (label, west), "x", west, y0, y1))
        lines.append(("%s east edge, x = %.3f" % (label, east), "x", east, y0, y1))
    lines.append(("spine middle over logic column, y = %.3f" % middle, "y", middle, logic[0], logic[2]))
    for name, box in regions:
        if name.endswith("banks"):
            lines.append(("spine middle, %s, y = %.3f" % (name.split(", ")[1], middle), "y", middle, box[0], box[2]))
    return lines


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(b[0] <= left and right <= b[2] and b[1] <= bottom and top <= b[3] for b in boxes):
                area += (right - left) * (top - bottom)
    return area


def merged_length(pieces):
    length, reach = 0.0, None
    for start, end in sorted(pieces):
        if reach is None or start > reach:
            length += end - start
            reach = end
        elif end > reach:
            length += end - reach
            reach = end
    return length


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def measure(path, lefs, layers, partition, trie):
    design = {"units": 1000.0, "die": None}
    units = die = None
    statement = ""
    cells = []
    macros = []
    physical = []
    regions = lines = None
    wire = collections.defaultdict(float)
    crossings = collections.defaultdict(set)
    net = layer = last = None

    for section, words, line in section_lines(open(path), design):
        if words is None:
            units, die = design["units"], design["die"]
            if section == "NETS":
                regions, edges, band = derive_regions(die, macros, partition, trie)
                lines = crossing_lines(die, regions, edges, band)
            continue

        # placed components
        if section not in ("COMPONENTS", "NETS"):
            continue
        if section == "COMPONENTS":
            statement = line if words[0] == "-" else statement + line
            if ";" not in line:
                continue
            words = statement.split()
            name, master = unescape(words[1]), words[2]
            if master not in lefs:
                raise ValueError("no LEF for master %s" % master)
            location = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if not location:
                continue
            lef = lefs[master]
            width, height = lef["size"]
            if location.group(4) in SWAPPED:
                width, height = height, width
            x, y = int(location.group(2)) / units, int(location.group(3)) / units
            if lef["class"].startswith("BLOCK"):
                macros.append((master, name, (x, y, x + width, y + height)))
            elif "WELLTAP" in lef["class"] or "ENDCAP" in lef["class"]:
                physical.append(("tap", x + width / 2, y + height / 2))
            elif "SPACER" in lef["class"]:
                physical.append(("decap" if "DECAP" in master.upper() else "fill", x + width / 2, y + height / 2))
            else:
                kind, prefix = cell_class(name, master)
                cells.append((kind, prefix, x + width / 2, y + height / 2, width * height))
            continue

        # routed wires of regular nets
        position = 0
        if words[0] == "-":
            net = unescape(words[1])
            layer = last = None
            position = 2
        while position < len(words):
            word = words[position]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[position + 1]
                last = None
                position += 2
                continue
            if word == "RECT":
                position += 6
                continue
            if word in ("MASK", "STYLE", "TAPERRULE"):
                position += 2
                continue
            if word == "VIRTUAL":
                last = None
                position += 1
                continue
            if word != "(" or layer is None:
                if word == ";":
                    layer = last = None
                position += 1
                continue
            close = words.index(")", position)
            px, py = words[position + 1], words[position + 2]
            point = (last[0] if px == "*" else int(px) / units, last[1] if py == "*" else int(py) / units)
            position = close + 1
            if last and point != last:
                add_segment(net, layer, last, point, regions, lines, band, wire, crossings)
            last = point
    return die, regions, lines, cells, physical, wire, crossings


def add_segment(net, layer, start, end, regions, lines, band, wire, crossings):
    horizontal = start[1] == end[1]
    along = 0 if horizontal else 1
    low, high = sorted((start[along], end[along]))
    fixed = start[1 - along]
    wire["die", layer] += high - low

    covered = []
    for name, box in regions:
        if not box[1 - along] <= fixed < box[3 - along]:
            continue
        piece = (max(low, box[along]), min(high, box[2 + along]))
        if piece[1] > piece[0]:
            wire[name, layer] += piece[1] - piece[0]
            covered.append(piece)
    wire["rest", layer] += high - low - merged_length(covered)

    for label, axis, value, lower, upper in lines:
        if (axis == "x") == horizontal and low <= value < high and lower <= fixed < upper:
            crossings[label].add(net)
            if axis == "x" and band[0] <= fixed < band[1]:
                crossings[label, "band"].add(net)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def report(path, die, regions, lines, cells, physical, wire, crossings, layers, out):
    names = [name for name, box in regions] + ["rest", "die"]
    boxes = dict(regions)
    area = {name: (box[2] - box[0]) * (box[3] - box[1]) for name, box in boxes.items()}
    area["die"] = (die[2] - die[0]) * (die[3] - die[1])
    area["rest"] = area["die"] - union_area(list(boxes.values()))

    def homes(x, y):
        inside = [name for name, box in boxes.items() if box[0] <= x < box[2] and box[1] <= y < box[3]]
        return inside + ["die"] + ([] if inside else ["rest"])

    count = collections.Counter()
    cell_area = collections.Counter()
    prefixes = collections.Counter()
    for kind, prefix, x, y, size in cells:
        prefixes[kind, prefix] += 1
        for name in homes(x, y):
            count[name, kind] += 1
            count[name, "all"] += 1
            cell_area[name, kind] += size
            cell_area[name, "all"] += size
    for kind, x, y in physical:
        for name in homes(x, y):
            count[name, kind] += 1

    out.write("Region usage of %s\n" % path)
    out.write("die %.3f by %.3f um, spine band parts lie over the columns they cross\n" % (die[2], die[3]))

    out.write("\nRegions (um)\n\n")
    out.write("%-30s %9s %9s %9s %9s %9s %9s %11s\n" % ("region", "x0", "x1", "y0", "y1", "width", "height", "area um2"))
    for name in names:
        box = boxes.get(name, die if name == "die" else None)
        if box:
            out.write("%-30s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %11s\n" % (
                name, box[0], box[2], box[1], box[3], box[2] - box[0], box[3] - box[1], "{:,.0f}".format(area[name])))
        else:
            out.write("%-30s %9s %9s %9s %9s %9s %9s %11s\n" % (name, "", "", "", "", "", "", "{:,.0f}".format(area[name])))

    out.write("\nPlaced standard cells by class, count\n\n")
    out.write("%-30s" % "region" + "".join("%8s" % kind for kind in CLASSES) + "%9s %11s %7s\n" % ("all", "area um2", "util"))
    for name in names:
        out.write("%-30s" % name + "".join("%8s" % "{:,}".format(count[name, kind]) for kind in CLASSES)
                  + "%9s %11s %6.1f%%\n" % ("{:,}".format(count[name, "all"]), "{:,.1f}".format(cell_area[name, "all"]),
                                            100 * cell_area[name, "all"] / area[name]))

    out.write("\nPlaced standard cells by class, area um2\n\n")
    out.write("%-30s" % "region" + "".join("%8s" % kind for kind in CLASSES) + "%10s\n" % "all")
    for name in names:
        out.write("%-30s" % name + "".join("%8.1f" % cell_area[name, kind] for kind in CLASSES)
                  + "%10.1f\n" % cell_area[name, "all"])

    out.write("\nClasses by instance name or master\n\n")
    for kind in CLASSES:
        found = ", ".join("%s %s" % (prefix or "other names", "{:,}".format(value))
                          for (group, prefix), value in sorted(prefixes.items(), key=lambda item: -item[1]) if group == kind)
        out.write("%-8s %-32s %s\n" % (kind, CLASS_NAMES[kind], found))

    out.write("\nTaps, decap and fill cells, not counted above\n\n")
    out.write("%-30s" % "region" + "".join("%10s" % kind for kind in PHYSICAL) + "\n")
    for name in names:
        out.write("%-30s" % name + "".join("%10s" % "{:,}".format(count[name, kind]) for kind in PHYSICAL) + "\n")

    used = [layer for layer in layers if wire["die", layer] > 0]
    out.write("\nSignal wire length by layer (um)\n\n")
    out.write("%-30s" % "region" + "".join("%10s" % layer for layer in used) + "%11s\n" % "all")
    for name in names:
        out.write("%-30s" % name + "".join("%10s" % "{:,.0f}".format(wire[name, layer]) for layer in used)
                  + "%11s\n" % "{:,.0f}".format(sum(wire[name, layer] for layer in used)))

    out.write("\nAvailable track length by layer (um), area over pitch\n\n")
    out.write("%-30s" % "pitch" + "".join("%10.3f" % layers[layer][1] for layer in used) + "\n")
    for name in names:
        out.write("%-30s" % name + "".join("%10s" % "{:,.0f}".format(area[name] / layers[layer][1]) for layer in used) + "\n")

    out.write("\nTrack usage by layer, wire length over available track length\n\n")
    out.write("%-30s" % "region" + "".join("%10s" % layer for layer in used) + "\n")
    for name in names:
        out.write("%-30s" % name + "".join(
            "%9.1f%%" % (100 * wire[name, layer] * layers[layer][1] / area[name]) for layer in used) + "\n")

    out.write("\nDistinct nets crossing a line\n\n")
    out.write("%-50s %8s %16s\n" % ("line", "nets", "in spine band"))
    for label, axis, value, lower, upper in lines:
        in_band = "{:,}".format(len(crossings[label, "band"])) if axis == "x" else "-"
        out.write("%-50s %8s %16s\n" % (label, "{:,}".format(len(crossings[label])), in_band))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="tech, cell and macro LEFs")
    parser.add_argument("--partition", default="bloom_bank", help="master of the hardened partitions")
    parser.add_argument("--trie", default="fakeram7_2048x39", help="master of the trie SRAMs")
    args = parser.parse_args()
    try:
        lefs, layers = read_lefs(args.lef)
        results = measure(args.layout, lefs, layers, args.partition, args.trie)
    except (ValueError, OSError) as error:
        sys.stderr.write("region_usage: %s\n" % error)
        return 2
    report(args.layout, *results, layers, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
