#!/usr/bin/env python3
# ============================================================================
# port_budgets.py -- partition port budgets judged at every instance
# ============================================================================
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

INSTANCES = [f"u_bank{bank}" for bank in range(8)]

GROUPS = {
    "probe": ("probe_valid", "probe_data", "probe_hold"),
    "filter": ("filter_valid", "filter_pass", "filter_tag"),
    "hit": ("hit_valid", "hit_data"),
    "credit": ("credit_return", "hit_credit"),
    "ctl": ("ctl_valid", "ctl_op", "ctl_addr", "ctl_wdata", "ctl_done", "ctl_rdata"),
    "rst_n": ("rst_n",),
    "scan": ("scan_en", "scan_mode", "scan_in", "scan_out"),
}
GROUP_OF = {port: group for group, ports in GROUPS.items() for port in ports}

# DEF orientations by their usual names
ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
           "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}

HEADER = ["instance", "pin", "direction", "status", "late_share", "late_bound",
          "early_bound", "early_share", "mean"]


class BudgetError(Exception):
    pass


def bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def orientations(path):
    found, statement, inside = {}, "", False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s*(?:FIXED|PLACED)\s*\(\s*-?\d+\s+-?\d+\s*\)\s*(\w+)",
                             statement, re.S)
            statement = ""
            if match and match.group(1) in INSTANCES:
                found[match.group(1)] = ORIENTS.get(match.group(2), match.group(2))
    missing = [name for name in INSTANCES if name not in found]
    if missing:
        raise BudgetError(f"{path} places no {', '.join(missing)}")
    return found


def partition_pins(path):
    """{port bit: connected} of the partition's own netlist, clk left out"""
    modules = netlist.read([path])
    if "bloom_bank" not in modules:
        raise BudgetError(f"{path} has no module bloom_bank")
    module = modules["bloom_bank"]
    connections = netlist.Connections(module, modules)
    pins = {}
    for port in module.ports:
        if port == "clk":
            continue
        for index, bit in enumerate(reversed(module.bits(port))):
            net = connections.port_net(port, index if port in module.ranges else None)
            pins[bit] = bool(connections.pins.get(net))
    return pins


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise BudgetError(f"{where}: '{text}' is not a number") from None


def read_table(path, expected):
    if not os.path.exists(path):
        raise BudgetError(f"no table {path}; the timer stopped")
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise BudgetError(f"{path}: the header is not {' '.join(HEADER)}")
    for count, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}:{count}"
        if len(fields) != len(HEADER):
            raise BudgetError(f"{where}: {len(fields)} fields for {len(HEADER)}")
        row = dict(zip(HEADER, fields))
        if row["status"] == "timed":
            for key in ("late_share", "late_bound", "early_bound", "early_share", "mean"):
                row[key] = number(row[key], where)
        rows[(row["instance"], row["pin"])] = row
    found = {key for key in rows}
    wanted = {(instance, pin) for instance in INSTANCES for pin in expected}
    if found != wanted:
        extra = sorted(found - wanted)[:3]
        missing = sorted(wanted - found)[:3]
        raise BudgetError(f"{path}: the pins differ from the partition's ports "
                          f"(missing {missing or 'none'}, unknown {extra or 'none'})")
    return rows


# ----------------------------------------------------------------------------
# Judging
# ----------------------------------------------------------------------------
def judge(args):
    pins = partition_pins(args.netlist)
    unknown = sorted({bus(pin) for pin in pins if bus(pin) not in GROUP_OF})
    if unknown:
        raise BudgetError(f"ports in no group: {', '.join(unknown)}")
    orient = orientations(args.def_file)

    # worst[(mode, instance, group, direction, side)] = (margin, pin, corner, share, bound)
    worst, faults = {}, []
    held, unconnected, checked, missed = set(), set(), 0, 0
    for run in args.runs:
        mode, corner = run.split("_")
        rows = read_table(os.path.join(args.tables, f"{run}.tsv"), pins)
        for (instance, pin), row in sorted(rows.items()):
            status = row["status"]
            if status == "held":
                held.add(pin)
                continue
            if status in ("unreadable", "untimed") and not pins[pin]:
                unconnected.add(pin)
                continue
            if status != "timed":
                faults.append(f"{run} {instance}/{pin}: {status}")
                continue
            late_bound = args.scale * row["late_bound"]
            sides = {
                "late": (late_bound - row["late_share"], row["late_share"], late_bound),
                "early": (row["early_share"] - row["early_bound"], row["early_share"], row["early_bound"]),
            }
            for side, (margin, share, bound) in sides.items():
                checked += 1
                missed += margin < 0
                key = (mode, instance, GROUP_OF[bus(pin)], row["direction"], side)
                if key not in worst or margin < worst[key][0]:
                    worst[key] = (margin, pin, corner, share, bound)

    # one line for each group and direction at each instance, in each mode
    modes = list(dict.fromkeys(run.split("_")[0] for run in args.runs))
    print(f"{'mode':5} {'instance':8} {'orient':6} {'group':6} {'dir':6} "
          f"{'late: pin':17} {'share':>7} {'bound':>7} {'margin':>7} {'':3}  "
          f"{'early: pin':17} {'share':>7} {'bound':>7} {'margin':>7} {'':3}")
    for mode in modes:
        for instance in INSTANCES:
            for group in GROUPS:
                for direction in ("input", "output"):
                    cells = []
                    for side in ("late", "early"):
                        entry = worst.get((mode, instance, group, direction, side))
                        if entry is None:
                            break
                        margin, pin, corner, share, bound = entry
                        cells.append(f"{pin:17} {share:7.1f} {bound:7.1f} {margin:7.1f} {corner:3}")
                    if len(cells) == 2:
                        print(f"{mode:5} {instance:8} {orient[instance]:6} {group:6} {direction:6} "
                              f"{cells[0]}  {cells[1]}")

    # the worst of each mode and orientation
    for mode in modes:
        for name in sorted(set(orient.values())):
            entries = [(entry, key) for key, entry in worst.items()
                       if key[0] == mode and orient[key[1]] == name]
            if not entries:
                faults.append(f"{mode} {name}: nothing measured")
                continue
            (margin, pin, corner, _, _), key = min(entries)
            instances = " ".join(sorted({key[1] for _, key in entries}))
            verdict = "PASS" if margin >= 0 else "FAIL"
            print(f"check_port_budgets {mode} {name}: {verdict} (worst margin {margin:.1f} ps at "
                  f"{key[1]}/{pin}, {key[2]} {key[3]} {key[4]}, {corner}; {instances})")

    for fault in faults[:20]:
        print("FAULT " + fault)
    notes = f"{len(unconnected)} pins unconnected inside and {len(held)} held by case analysis left untimed"
    if faults:
        print(f"check_port_budgets: FAIL (cannot judge {len(faults)} pins; {notes})")
        return 1
    if not worst:
        print("check_port_budgets: FAIL (no pin timed)")
        return 1
    margin, pin, corner, _, _ = min(worst.values())
    key = min(worst, key=lambda item: worst[item][0])
    scale = "" if args.scale == 1 else f", late bounds x{args.scale:g}"
    verdict = "PASS" if missed == 0 else "FAIL"
    print(f"check_port_budgets: {verdict} ({missed} of {checked} bounds missed, worst margin {margin:.1f} ps at "
          f"{key[1]}/{pin} {key[3]} {key[4]}, {key[0]} {corner}{scale}; {notes})")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--scale", type=float, default=1.0)
    args = parser.parse_args()
    try:
        return judge(args)
    except (OSError, netlist.NetlistError, BudgetError) as error:
        print(f"check_port_budgets: FAIL (cannot run: {error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
