#!/usr/bin/env python3
# ============================================================================
# channels.py -- partition utilization and plain channel widths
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
# figures. Their other faults are theirs to judge, and only their verdict
# line is shown here.
def floorplan_check(script, settings, layout, lefs):
    command = [sys.executable, os.path.join(SCRIPTS, script), "--settings", settings, "--def", layout, "--lef", *lefs]
    result = subprocess.run(command, capture_output=True, text=True)
    verdict = [line for line in result.stdout.splitlines() if line.startswith("floorplan check:")]
    print(f"{script} on {layout}: {verdict[0] if verdict else 'no verdict, exit ' + str(result.returncode)}")
    return result.stdout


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
    text = floorplan_check("floorplan_check", args.bank_settings, args.bank_def, args.bank_lef)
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
    text = floorplan_check("floorplan_check_top", args.top_settings, args.top_def, args.top_lef)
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
          f"plain channels {channels} um, limit {CHANNEL_LIMIT:g} um)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
