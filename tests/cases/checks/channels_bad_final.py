#!/usr/bin/env python3
# ============================================================================
# channels_bad_final.py -- final partition layout with four floorplan faults
# ============================================================================
import argparse
import re
import sys

ROW_HEIGHT = 0.27


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.layout).read()
    lines = text.split("\n")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    if not units or nets is None:
        sys.exit(f"channels_bad_final: no units or no NETS section in {args.layout}")
    units = int(units.group(1))
    changes = []

    # an SRAM turned MX
    for index, line in enumerate(lines[:nets]):
        match = re.match(r"(\s*- (\S+) fakeram\S* \+ FIXED \( -?\d+ -?\d+ \) )N ;$", line)
        if match:
            lines[index] = match.group(1) + "FS ;"
            sram_name = match.group(2).replace("\\", "")
            changes.append(f"{sram_name} turned MX")
            break

    # a buffer moved one row under the first SRAM, into its keep-out
    sram = next((re.search(r"FIXED \( (-?\d+) (-?\d+) \)", line) for line in lines[:nets]
                 if re.match(r"\s*- \S+ fakeram", line)), None)
    for index, line in enumerate(lines[:nets]):
        match = re.match(r"(\s*- (\S+) BUF\S+ .*\+ PLACED \( )-?\d+ -?\d+( \) \S+ ;)$", line)
        if match and sram:
            x, y = int(sram.group(1)), int(sram.group(2)) - round(ROW_HEIGHT * units)
            lines[index] = f"{match.group(1)}{x} {y}{match.group(3)}"
            changes.append(f"{match.group(2)} moved to {x / units:g}, {y / units:g} um, under an SRAM")
            break

    # one wire of a signal net lifted from M5 to M6
    name = None
    for index in range(nets, len(lines)):
        if lines[index].startswith("END NETS"):
            break
        if re.match(r"\s*- \S+", lines[index]):
            name = lines[index].split()[1]
        if re.search(r"\b(ROUTED|NEW) M5 ", lines[index]):
            lines[index] = re.sub(r"\b(ROUTED|NEW) M5 ", r"\1 M6 ", lines[index], count=1)
            changes.append(f"a wire of {name} on M6")
            break

    # chain 2 cut from its output port
    for index in range(nets, len(lines)):
        if "( PIN scan_out[2] )" in lines[index]:
            lines[index] = lines[index].replace(" ( PIN scan_out[2] )", "")
            changes.append("scan_out[2] cut from its chain")
            break

    if len(changes) != 4:
        sys.exit(f"channels_bad_final: {len(changes)} of 4 faults made in {args.layout}: {'; '.join(changes)}")
    open(args.out, "w").write("\n".join(lines))
    for change in changes:
        print(f"channels_bad_final: {change}")


if __name__ == "__main__":
    main()
