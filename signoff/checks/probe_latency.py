#!/usr/bin/env python3
# ============================================================================
# probe_latency.py -- probe pipeline registers found and stage cycles judged
# ============================================================================
import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

BANKS = 8
LANES = 8
PROBE_W = 75
TAG_W = 5
TAG_LSB = 4
LATENCY_LIMIT = 8

# Registers of the probe pipeline: stage, scope below the top ("" for the
# top, "u_bankB" for a partition), valid register, whether it is indexed by
# bank, tag register, its element width where it is a packed array indexed
# by bank, and the first bit of the tag. Synthesis numbers packed arrays
# flat.
STAGES = [
    (1, "", "u_crossbar.xbar_probe_valid", True, "u_crossbar.xbar_probe_data", PROBE_W, TAG_LSB),
    (2, "", "u_link{b}.bank_probe_valid", False, "u_link{b}.bank_probe_data", None, TAG_LSB),
    (3, "u_bank{b}", "u_filter.probe_valid_q", False, "u_filter.probe_q", None, TAG_LSB),
    (6, "u_bank{b}", "u_filter.filter_valid", False, "u_filter.filter_tag", None, 0),
    (7, "", "u_link{b}.link_filter_valid", False, "u_link{b}.link_filter_tag", None, 0),
    (8, "", "u_crossbar.result_valid", True, "u_crossbar.result_tag", TAG_W, 0),
]


# ----------------------------------------------------------------------------
# Probe points
# ----------------------------------------------------------------------------
class References:
    def __init__(self, paths):
        self.flops = {}
        self.rtl = paths is None
        if self.rtl:
            return
        modules = netlist.read(paths)
        for name, module in modules.items():
            for instance in module.instances:
                if "QN" in instance.pins or "Q" in instance.pins:
                    self.flops.setdefault((name, netlist.base_name(instance.name)), instance)

    def bit(self, scope, register, index=None, packed=None):
        """A reference to one register bit. index is the RTL's bit; packed
        is (element, width) for a packed array."""
        path = "dut" + (f".{scope}" if scope else "")
        if self.rtl:
            if packed:
                return f"{path}.{register}[{packed[0]}][{index}]"
            return f"{path}.{register}" + (f"[{index}]" if index is not None else "")
        module = "bloom_bank" if scope else "classifier"
        flat = index if packed is None else packed[0] * packed[1] + index
        name = register + (f"[{flat}]" if flat is not None else "")
        instance = self.flops.get((module, name))
        if instance is None:
            raise netlist.NetlistError(f"no register {name} in {module}")
        pin = "QN" if "QN" in instance.pins else "Q"
        value = f"{path}.{instance.name} .{pin}"
        return f"~{value}" if pin == "QN" else value


def vector(references, scope, register, high, low, packed=None):
    bits = [references.bit(scope, register, i, packed) for i in range(high, low - 1, -1)]
    return "{" + ", ".join(bits) + "}"


def points(args):
    references = References(None if args.rtl else args.netlist)
    lines = []
    for lane in range(LANES):
        scope = f"u_generator.g_lane[{lane}].u_fifo"
        lines.append(f"assign lane_valid[{lane}] = {references.bit('', scope + '.head_valid')};")
        lines.append(f"assign lane_data[{lane}] = {vector(references, '', scope + '.head_data', PROBE_W - 1, 0)};")
    for bank in range(BANKS):
        lines.append(f"assign xbar_data[{bank}] = "
                     f"{vector(references, '', 'u_crossbar.xbar_probe_data', PROBE_W - 1, 0, (bank, PROBE_W))};")
        for stage, scope, valid, indexed, tag, width, lsb in STAGES:
            scope = scope.format(b=bank)
            valid_bit = references.bit(scope, valid.format(b=bank), bank if indexed else None)
            tag_bits = vector(references, scope, tag.format(b=bank), lsb + TAG_W - 1, lsb,
                              (bank, width) if width else None)
            lines.append(f"assign stage_valid[{stage}][{bank}] = {valid_bit};")
            lines.append(f"assign stage_tag[{stage}][{bank}] = {tag_bits};")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


# ----------------------------------------------------------------------------
# Judging
# ----------------------------------------------------------------------------
def judge(args):
    events = defaultdict(list)
    lanes, faults, done = {}, [], None
    with open(args.log) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "event":
                cycle, bank, stage, tag = (int(word) for word in words[1:5])
                events[(bank, stage)].append((cycle, tag))
            elif words[0] == "lane":
                cycle, bank, lane = (int(word) for word in words[1:4])
                lanes[(bank, cycle)] = lane
            elif words[0] == "unknown":
                faults.append(f"bank {words[2]}: stage {words[3]} register unknown at cycle {words[1]}")
            elif words[0] == "fault":
                faults.append(" ".join(words[1:]))
            elif words[0] == "done":
                done = (int(words[1]), int(words[2]))
    if done is None:
        faults.append("the simulation did not finish")

    latencies = {}
    for bank in range(BANKS):
        found = set()
        starts = events.get((bank, 1), [])
        for start, tag in starts:
            lane = lanes.get((bank, start), -1)
            if lane < 0:
                faults.append(f"bank {bank}: tag {tag} at the crossbar output in cycle {start} was in no lane register the cycle before")
                continue
            origin = start - 1
            for stage, *_ in STAGES[1:]:
                later = [cycle for cycle, other in events.get((bank, stage), []) if other == tag and cycle >= start]
                if not later:
                    faults.append(f"bank {bank}: tag {tag} never reached stage {stage}")
                    break
                if min(later) - origin != stage:
                    faults.append(f"bank {bank}: tag {tag} at stage {stage} after {min(later) - origin} cycles")
            else:
                found.add(min(later) - origin)
        latencies[bank] = (len(starts), found)
        shown = "/".join(str(value) for value in sorted(found)) or "-"
        print(f"bank {bank}: {len(starts)} probes, latency {shown} cycles (lane register to filter result register)")
        if not starts:
            faults.append(f"bank {bank}: no probe seen")
        if len(found) > 1:
            faults.append(f"bank {bank}: latency varies ({shown})")

    values = sorted({value for _, found in latencies.values() for value in found})
    if len(values) > 1:
        faults.append(f"banks differ in latency: {' '.join(map(str, values))} cycles")
    if values and max(values) > LATENCY_LIMIT:
        faults.append(f"latency {max(values)} cycles, more than {LATENCY_LIMIT}")
    for fault in faults[:20]:
        print("FAULT " + fault)
    figure = "/".join(map(str, values)) or "-"
    probes = sum(count for count, _ in latencies.values())
    print(f"check_probe_latency {args.name}: {'FAIL' if faults else 'PASS'} "
          f"(latency {figure} cycles at all {BANKS} banks, limit {LATENCY_LIMIT}, {probes} probes)")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("points")
    step.add_argument("--out", required=True)
    source = step.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true")
    source.add_argument("--netlist", nargs="+")
    step = commands.add_parser("judge")
    step.add_argument("--log", required=True)
    step.add_argument("--name", default="netlist")
    args = parser.parse_args()
    try:
        return points(args) if args.command == "points" else judge(args)
    except (OSError, ValueError, netlist.NetlistError) as error:
        print(f"check_probe_latency: FAIL (cannot run: {error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
