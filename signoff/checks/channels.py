#!/usr/bin/env python3
# ============================================================================
# channels.py -- final floorplans, partition utilization and plain channels
# ============================================================================
import argparse
import os
import re
import subprocess
import sys

UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_LIMIT = 12.0
CHANNELS = 2
SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts")


# The floorplan checks of the two levels hold the definitions of both
# figures, and they run with the rules of the final stage. Each of their
# faults is one of this check's, and so is a run without a verdict that
# agrees with the exit code.
def floorplan_check(script, settings, layout, lefs, faults):
    command = [sys.executable, os.path.join(SCRIPTS, script), "--stage", "final",
               "--settings", settings, "--def", layout, "--lef", *lefs]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    verdict = [line for line in lines if line.startswith("floorplan check:")]
    found = [line[len("FAULT "):] for line in lines if line.startswith("FAULT ")]
    print(f"{script} on {layout}: {verdict[-1] if verdict else 'no verdict, exit ' + str(result.returncode)}")

    faults += [f"{script}: {fault}" for fault in found]
    passed = bool(verdict) and verdict[-1].startswith("floorplan check: PASS")
    if not verdict or passed != (result.returncode == 0) or passed == bool(found):
        for line in result.stderr.splitlines()[-5:]:
            print(f"{script}: {line}")
        faults.append(f"{script} gave no clear verdict on {layout} (exit {result.returncode})")
    return result.stdout, len(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--bank-settings", required=True)
    parser.add_argument("--bank-lef", nargs="+", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--top-lef", nargs="+", required=True)
    args = parser.parse_args()

    faults = []

    # partition: standard cells and taps over the core less the macros
    text, bank_faults = floorplan_check("floorplan_check", args.bank_settings, args.bank_def, args.bank_lef, faults)
    match = re.search(r"^utilization ([\d.]+)% \(([\d.]+) of ([\d.]+) um2\)", text, re.M)
    if match:
        utilization = float(match.group(1))
        print(f"partition utilization {utilization:.1f}% ({match.group(2)} of {match.group(3)} um2), "
              f"target {UTILIZATION_TARGET:g} +- {UTILIZATION_TOLERANCE:g}%")
        if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
            faults.append(f"partition utilization {utilization:.1f}% off the target of {UTILIZATION_TARGET:g}% "
                          f"by more than {UTILIZATION_TOLERANCE:g} point")
    else:
        utilization = None
        faults.append("no utilization figure from the partition's floorplan check")

    # top: the two plain channels between bank columns
    text, top_faults = floorplan_check("floorplan_check_top", args.top_settings, args.top_def, args.top_lef, faults)
    lines = re.findall(r"^plain channel between columns \d and \d: [\d.-]+ um$", text, re.M)
    widths = [float(line.split()[-2]) for line in lines]
    for line in lines:
        print(line)
    for width in widths:
        if width > CHANNEL_LIMIT:
            faults.append(f"plain channel {width:.3f} um wide, over {CHANNEL_LIMIT:g} um")
    if len(widths) != CHANNELS:
        faults.append(f"{len(widths)} plain channel figures from the top's floorplan check, expected {CHANNELS}")

    for fault in faults:
        print("FAULT " + fault)
    shown = f"{utilization:.1f}%" if utilization is not None else "-"
    channels = " and ".join(f"{width:.3f}" for width in widths) or "-"
    print(f"check_channels: {'FAIL' if faults else 'PASS'} (partition utilization {shown}, target {UTILIZATION_TARGET:g}%; "
          f"plain channels {channels} um, limit {CHANNEL_LIMIT:g} um; final floorplan faults {bank_faults} and {top_faults})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
