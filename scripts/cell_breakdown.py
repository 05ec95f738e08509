#!/usr/bin/env python3
# ============================================================================
# cell_breakdown.py -- placed standard cells beyond synthesis, by origin
# ============================================================================
"""Usage: cell_breakdown.py --def FINAL.def --netlist SYNTH.v --lef LEF... [--stage NAME=DEF...]

Matches the placed standard cells of a layout to the synthesized netlist by
instance name and sorts the rest by the name that the flow or its repair
gave them. Hold buffers are also split by the stage checkpoint that first
holds them and by the pins their chain ends on.
"""
import argparse
import collections
import os
import re
import sys

from def_lines import section_lines, unescape

# Longest prefix first. Anything not listed lands in "other".
ADDED_PREFIXES = [
    ("clkbuf_sram", "SRAM clock buffers"),
    ("clkbuf", "clock tree buffers"),
    ("clkload", "clock tree buffers"),
    ("hold", "hold buffers"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("rebuffer", "setup repair buffers"),
    ("split", "setup repair buffers"),
    ("max_length", "slew and wire repair buffers"),
    ("load_slew", "slew and wire repair buffers"),
    ("max_cap", "slew and wire repair buffers"),
    ("max_fanout", "slew and wire repair buffers"),
    ("wire", "slew and wire repair buffers"),
    ("remap", "rebuilt logic"),
    ("clone", "cloned gates"),
    ("removal_delay", "delay and reset cells kept by name"),
    ("partition_reset", "delay and reset cells kept by name"),
    ("budget_delay", "budget delay cells"),
]
REPEATER_KINDS = ("setup repair buffers", "slew and wire repair buffers")
LOGIC_DEPTH = 4
SCAN_PINS = re.compile(r"^(SI|scan_in(\[\d+\])?|scan_out(\[\d+\])?)$")


class InputError(Exception):
    pass


def open_input(path, what):
    if not os.path.isfile(path):
        raise InputError("%s %s does not exist" % (what, path))
    return open(path)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = pin = None
        for line in open_input(path, "LEF"):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "inputs": set(), "outputs": set()}
            elif name and pin is None and words[:1] == ["CLASS"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
                direction = None
                supply = False
            elif pin and words[:1] == ["DIRECTION"]:
                direction = "outputs" if words[1] == "OUTPUT" else "inputs"
            elif pin and words[:1] == ["USE"]:
                supply = words[1] in ("POWER", "GROUND")
            elif pin and words[:2] == ["END", pin]:
                if direction and not supply:
                    macros[name][direction].add(pin)
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def read_netlist(path):
    cells = {}
    statement = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    for line in open_input(path, "netlist"):
        match = statement.match(line)
        if match and match.group(1) not in keywords:
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise InputError("netlist %s holds no instances" % path)
    return cells


def read_def(path, with_nets=True):
    design = {"units": 1000.0, "die": None, "components": {}, "nets": {}}
    component = ""
    net = None
    connecting = False
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for section, words, line in section_lines(open_input(path, "DEF"), design):
        if words is None:
            if section == "NETS" and not with_nets:
                break
            continue

        if section == "COMPONENTS":
            component = line if words[0] == "-" else component + line
            if ";" not in line:
                continue
            words = component.split()
            location = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", component)
            x, y = (int(location.group(2)), int(location.group(3))) if location else (0, 0)
            design["components"][unescape(words[1])] = (
                words[2], x / design["units"], y / design["units"])
        elif section == "NETS":
            if words[0] == "-":
                net = unescape(words[1])
                design["nets"][net] = []
                connecting = True
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if connecting:
                head = re.split(r"(?:^|\s)\+\s", line, maxsplit=1)
                for inst, pin in pair.findall(head[0]):
                    design["nets"][net].append((unescape(inst), unescape(pin)))
                if len(head) > 1 or ";" in head[0]:
                    connecting = False
    if not design["components"]:
        raise InputError("DEF %s has no COMPONENTS section" % path)
    return design


# ----------------------------------------------------------------------------
# Floorplan zones
# ----------------------------------------------------------------------------
def floorplan_zones(design, lefs, partition):
    """The spine band between the partitions' rows, and the logic column
    between the innermost macros on each side of the die's middle."""
    x0, y0, x1, y1 = design["die"]
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    band = None
    south = [y + lefs[m]["size"][1] for m, x, y in design["components"].values()
             if m == partition and y + lefs[m]["size"][1] / 2 < middle_y]
    north = [y for m, x, y in design["components"].values()
             if m == partition and y + lefs[m]["size"][1] / 2 >= middle_y]
    if south and north:
        band = (max(south), min(north))

    west, east = x0, x1
    for master, x, y in design["components"].values():
        if master == partition or not lefs.get(master, {}).get("class", "").startswith("BLOCK"):
            continue
        right = x + lefs[master]["size"][0]
        if right <= middle_x:
            west = max(west, right)
        elif x >= middle_x:
            east = min(east, x)
    return band, (west, east)


def zone_of(x, y, band, column):
    if column[0] <= x <= column[1]:
        return "logic column"
    if band and band[0] <= y <= band[1]:
        return "spine band"
    return "elsewhere"


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
# LEF gives fill and decap cells the same class, so the master's name tells them apart.
def physical_kind(master, lef):
    kind = lef.get("class", "")
    if "WELLTAP" in kind or "ENDCAP" in kind:
        return "taps and end caps"
    if "SPACER" in kind:
        return "decap" if "DECAP" in master.upper() else "fill"
    return None


def added_kind(name, master, lef):
    for prefix, kind in ADDED_PREFIXES:
        if name.startswith(prefix):
            return kind
    if lef and lef["outputs"] and not lef["inputs"]:
        return "tie cells"
    return "other"


def is_register(lef):
    return bool(lef) and "CLK" in lef["inputs"] and bool(lef["outputs"] & {"Q", "QN"})


def hold_ends(name, design, lefs, drivers, loads, partition):
    """Pins that a hold buffer's chain ends on, past further hold buffers and
    up to LOGIC_DEPTH gates of logic."""
    ends = set()
    seen = {name}
    queue = collections.deque([(name, 0)])
    while queue:
        inst, depth = queue.popleft()
        for net in drivers.get(inst, ()):
            for load, pin in loads.get(net, ()):
                if load == "PIN":
                    ends.add("scan" if SCAN_PINS.match(pin) else "output port")
                    continue
                master = design["components"].get(load, ("", 0, 0))[0]
                lef = lefs.get(master, {})
                if SCAN_PINS.match(pin):
                    ends.add("scan")
                elif master == partition:
                    ends.add("partition pin")
                elif lef.get("class", "").startswith("BLOCK"):
                    ends.add("SRAM pin")
                elif is_register(lef):
                    ends.add("register data" if pin != "CLK" else "register clock")
                elif load in seen:
                    continue
                elif load.startswith("hold"):
                    seen.add(load)
                    queue.append((load, depth))
                elif depth < LOGIC_DEPTH:
                    seen.add(load)
                    queue.append((load, depth + 1))
                else:
                    ends.add("logic beyond reach")
    return ends


def breakdown(args):
    lefs = read_lefs(args.lef)
    synthesized = read_netlist(args.netlist)
    design = read_def(args.final_def)
    stages = []
    for item in args.stage:
        stage, _, path = item.partition("=")
        if not path:
            raise InputError("--stage takes NAME=DEF, not %s" % item)
        stages.append((stage, set(read_def(path, with_nets=False)["components"])))
    if not design["die"]:
        raise InputError("DEF %s has no DIEAREA" % args.final_def)
    missing = sorted({m for m, x, y in design["components"].values() if m not in lefs})
    if missing:
        raise InputError("no LEF for %d masters, such as %s" % (len(missing), ", ".join(missing[:3])))

    band, column = floorplan_zones(design, lefs, args.partition)
    counts = collections.Counter()
    zones = collections.defaultdict(collections.Counter)
    holds = []
    for name, (master, x, y) in design["components"].items():
        lef = lefs[master]
        physical = physical_kind(master, lef)
        if physical:
            counts["physical", physical] += 1
            continue
        if lef["class"].startswith("BLOCK"):
            continue
        counts["placed", "all"] += 1
        if name in synthesized:
            same = synthesized[name] == master
            counts["synthesized", "same master" if same else "resized or swapped"] += 1
            continue
        kind = added_kind(name, master, lef)
        counts["added", kind] += 1
        zones[kind][zone_of(x, y, band, column)] += 1
        if kind == "hold buffers":
            holds.append(name)
    counts["synthesized", "removed"] = sum(
        1 for name, master in synthesized.items()
        if name not in design["components"] and not lefs.get(master, {}).get("class", "").startswith("BLOCK"))
    counts["synthesized", "standard cells"] = sum(
        1 for master in synthesized.values() if not lefs.get(master, {}).get("class", "").startswith("BLOCK"))

    # hold buffers by stage and by where their chains end
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            master = design["components"].get(inst, ("", 0, 0))[0]
            if inst != "PIN" and pin in lefs.get(master, {}).get("outputs", ()):
                drivers[inst].append(net)
            else:
                loads[net].append((inst, pin))
    hold_table = collections.Counter()
    for name in holds:
        stage = next((stage for stage, names in stages if name in names), "final only")
        ends = hold_ends(name, design, lefs, drivers, loads, args.partition)
        end = ends.pop() if len(ends) == 1 else "several kinds" if ends else "nothing"
        hold_table[stage, end] += 1
    return counts, zones, hold_table, band, column, [stage for stage, names in stages]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def report(counts, zones, hold_table, band, column, stage_order, out):
    def row(label, value, note=""):
        out.write("%-44s %8s  %s\n" % (label, "{:,}".format(value), note))

    out.write("Placed standard cells against synthesis\n\n")
    row("synthesized standard cells", counts["synthesized", "standard cells"])
    row("  kept, same master", counts["synthesized", "same master"])
    row("  kept, resized, scan or threshold swap", counts["synthesized", "resized or swapped"])
    row("  removed by repair", counts["synthesized", "removed"])
    added = sum(value for (group, kind), value in counts.items() if group == "added")
    row("added after synthesis", added)
    for kind, value in sorted(((k, v) for (g, k), v in counts.items() if g == "added"), key=lambda i: -i[1]):
        split = ""
        if kind in REPEATER_KINDS:
            split = ", ".join("%s %s" % ("{:,}".format(n), zone) for zone, n in zones[kind].most_common())
        row("  " + kind, value, split)
    row("placed standard cells", counts["placed", "all"])
    out.write("\nPhysical cells, not counted above\n\n")
    for kind in ("taps and end caps", "decap", "fill"):
        row(kind, counts["physical", kind])

    if band:
        out.write("\nSpine band y = %.3f to %.3f um, logic column x = %.3f to %.3f um\n"
                  % (band[0], band[1], column[0], column[1]))
    out.write("\nHold buffers by the stage that first holds them and where their chains end\n\n")
    ends = sorted({end for stage, end in hold_table}, key=lambda e: -sum(
        v for (s, x), v in hold_table.items() if x == e))
    stages = [s for s in stage_order + ["final only"] if any(k[0] == s for k in hold_table)]
    out.write("%-24s" % "chain ends on" + "".join("%17s" % s for s in stages) + "%10s\n" % "total")
    for end in ends:
        values = [hold_table[stage, end] for stage in stages]
        out.write("%-24s" % end + "".join("%17s" % "{:,}".format(v) for v in values)
                  + "%10s\n" % "{:,}".format(sum(values)))
    totals = [sum(v for (s, e), v in hold_table.items() if s == stage) for stage in stages]
    out.write("%-24s" % "total" + "".join("%17s" % "{:,}".format(v) for v in totals)
              + "%10s\n" % "{:,}".format(sum(totals)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="final_def", required=True, help="final DEF of the layout")
    parser.add_argument("--netlist", required=True, help="synthesized Verilog netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--stage", nargs="*", default=[], help="NAME=DEF checkpoints in flow order")
    parser.add_argument("--partition", default="bloom_bank", help="master of the hardened partitions")
    args = parser.parse_args()
    try:
        results = breakdown(args)
    except (InputError, OSError) as error:
        sys.stderr.write("cell_breakdown: %s\n" % error)
        return 2
    report(*results, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
