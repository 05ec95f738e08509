#!/usr/bin/env python3
# ============================================================================
# budget_pins.py -- partition pins that the budget ECO delays
# ============================================================================
# Reads the tables of the port budget measurement (one a mode and corner) on
# the layout before the budget ECO and lists every partition pin whose early
# margin lies under the target, with the delay that the top must add there
# and the late margin that the delay may use. The delay is needed at FF and
# costs more at SS, by the factor given. A pin whose delay at SS would eat
# its late margin down to the guard stops the stage, since delay there
# trades one bound for the other.
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "signoff", "checks"))
import port_budgets  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="the partition's netlist, for its ports")
    parser.add_argument("--target", type=float, required=True, help="early margin to reach, ps")
    parser.add_argument("--guard", type=float, required=True, help="late margin to keep, ps")
    parser.add_argument("--late-factor", type=float, required=True, help="delay at SS over delay at FF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = port_budgets.partition_pins(args.netlist)
    early, late = {}, {}
    for run in args.runs:
        rows = port_budgets.read_table(os.path.join(args.tables, f"{run}.tsv"), pins)
        for key, row in rows.items():
            if row["status"] != "timed":
                continue
            margin_early = row["early_share"] - row["early_bound"]
            margin_late = row["late_bound"] - row["late_share"]
            direction = row["direction"]
            early[key] = min(early.get(key, (margin_early, direction)), (margin_early, direction))
            late[key] = min(late.get(key, margin_late), margin_late)
    if not early:
        print("budget pins: FAIL (no pin timed)")
        return 1

    chosen, blocked = [], []
    for key, (margin, direction) in sorted(early.items()):
        if margin >= args.target:
            continue
        need = args.target - margin
        room = late[key] - args.guard
        (chosen if need * args.late_factor <= room else blocked).append((key, direction, margin, need, late[key]))

    with open(args.out + ".new", "w") as handle:
        handle.write("pin\tdirection\tearly_margin\tneed\tlate_margin\n")
        for (instance, pin), direction, margin, need, room in chosen:
            handle.write(f"{instance}/{pin}\t{direction}\t{margin:.2f}\t{need:.2f}\t{room:.2f}\n")
    os.replace(args.out + ".new", args.out)

    worst = min(early.values())[0]
    print(f"budget pins: {len(chosen)} of {len(early)} pins under an early margin of {args.target:g} ps "
          f"(worst {worst:.1f} ps), {len(blocked)} without late margin for the delay")
    for (instance, pin), direction, margin, need, room in blocked[:20]:
        print(f"budget pins: {instance}/{pin} {direction} needs {need:.1f} ps at FF and has {room:.1f} ps of late margin")
    return 1 if blocked else 0


if __name__ == "__main__":
    sys.exit(main())
