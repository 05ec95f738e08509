#!/usr/bin/env python3
# ============================================================================
# scan_shift.py -- scan chains traced in a netlist and shifted in simulation
# ============================================================================
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_")


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.connections = {}
        self.block_chains = {}

    def nets(self, name):
        if name not in self.connections:
            self.connections[name] = netlist.Connections(self.modules[name], self.modules)
        return self.connections[name]

    def successors(self, module, net):
        """Scan inputs reached from a net through buffers and inverters, as
        (kind, where, inversions)."""
        nets = self.nets(module)
        found, queue, seen = [], [(net, 0)], set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for port, index in nets.port_of.get(current, []):
                if nets.module.direction.get(port) == "output" and port == "scan_out":
                    found.append(("port", index, parity))
            for instance, pin, index in nets.pins.get(current, []):
                master = instance.master
                if FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif master in self.modules and pin == "scan_in":
                    found.append(("block", (instance, index), parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = nets.pin_net.get((instance.name, "Y", 0))
                    if output is not None:
                        queue.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
        return found

    def chain(self, module, chain):
        """(end index, flops, inversions, faults) of the chain that starts at
        scan_in[chain] of a module."""
        key = (module, chain)
        if key in self.block_chains:
            return self.block_chains[key]
        nets = self.nets(module)
        net, node = nets.port_net("scan_in", chain), f"scan_in[{chain}]"
        flops, parity, visited, result = 0, 0, set(), None
        while result is None:
            following = self.successors(module, net)
            if len(following) != 1:
                names = ", ".join(describe(item) for item in following[:4]) or "nothing"
                result = (None, flops, parity, f"{module}: {node} feeds {len(following)} scan inputs ({names})")
                break
            kind, where, inversions = following[0]
            parity ^= inversions
            if kind == "port":
                result = (where, flops, parity, None)
            elif kind == "flop":
                if where.name in visited:
                    result = (None, flops, parity, f"{module}: {where.name} is met twice")
                    break
                visited.add(where.name)
                pin = "QN" if "QN" in where.pins else "Q"
                flops += 1
                parity ^= 1 if pin == "QN" else 0
                net, node = nets.pin_net.get((where.name, pin, 0)), where.name
            else:
                instance, index = where
                end, count, inner, fault = self.chain(instance.master, index)
                if fault:
                    result = (None, flops, parity, f"{instance.name}: {fault}")
                    break
                flops += count
                parity ^= inner
                net, node = nets.pin_net.get((instance.name, "scan_out", end)), f"{instance.name}.scan_out[{end}]"
            if net is None:
                result = (None, flops, parity, f"{module}: {node} has no output net")
        self.block_chains[key] = result
        return result


def describe(item):
    kind, where, _ = item
    if kind == "port":
        return f"scan_out[{where}]"
    if kind == "flop":
        return where.name
    return f"{where[0].name}.scan_in[{where[1]}]"


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------
def write_harness(module, chains, cycles, out, clocks, high):
    with open(os.path.join(out, "scan_params.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int CYCLES = {cycles};\n")
        handle.write(f"localparam string LOG = \"{os.path.abspath(os.path.join(out, 'shift.log'))}\";\n")

    lines = []
    for port in module.ports:
        direction = module.direction[port]
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = "clock"
        elif port in high:
            value = "1'b1"
        else:
            value = "'0"
        lines.append(f"    .{port}({value})")
    with open(os.path.join(out, "scan_dut.svh"), "w") as handle:
        handle.write(f"  {module.name} dut (\n" + ",\n".join(lines) + "\n  );\n")


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    modules = netlist.read(args.netlist)
    if args.top not in modules:
        raise netlist.NetlistError(f"no module {args.top} in {' '.join(args.netlist)}")
    top = modules[args.top]
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        if top.direction.get(port) != direction or len(top.bits(port)) != args.chains:
            raise netlist.NetlistError(f"{args.top}.{port} is not a {args.chains}-bit {direction}")

    tracer = Tracer(modules)
    chains, faults = [], []
    for chain in range(args.chains):
        end, flops, parity, fault = tracer.chain(args.top, chain)
        if fault is None and end != chain:
            fault = f"chain {chain} ends on scan_out[{end}]"
        if fault:
            faults.append(f"chain {chain}: {fault}")
        chains.append({"chain": chain, "flops": flops, "inverting": bool(parity)})
    blocks = sorted({instance.master for instance in top.instances if instance.master in modules})

    cycles = 2 * max(item["flops"] for item in chains) + 64
    write_harness(top, args.chains, cycles, args.out, set(args.clock), set(args.high))
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"top": args.top, "blocks": blocks, "cycles": cycles, "chains": chains, "faults": faults},
                  handle, indent=1)
    for chain in chains:
        print(f"chain {chain['chain']}: {chain['flops']} flops in the netlist, "
              f"{'inverting' if chain['inverting'] else 'not inverting'}")
    for fault in faults:
        print("FAULT " + fault)
    return 0


# ----------------------------------------------------------------------------
# Judging
# ----------------------------------------------------------------------------
def judge(args):
    with open(os.path.join(args.out, "chains.json")) as handle:
        expected = json.load(handle)
    with open(os.path.join(args.out, "shift.log")) as handle:
        rows = [line.split() for line in handle if line.strip()]
    count = len(expected["chains"])
    if len(rows) != expected["cycles"] or any(len(row) != 2 or len(row[0]) != count for row in rows):
        raise ValueError(f"shift log has {len(rows)} rows, expected {expected['cycles']} of {count} bits")

    faults = list(expected["faults"])
    lengths = []
    for item in expected["chains"]:
        chain, flops = item["chain"], item["flops"]
        column = count - 1 - chain
        sent = [row[1][column] for row in rows]
        seen = [row[0][column] for row in rows]
        known = [i for i, bit in enumerate(seen) if bit in "01"]
        if not known:
            faults.append(f"chain {chain}: scan_out[{chain}] never leaves X")
            lengths.append("-")
            continue
        delay = known[0]
        inverting = (seen[delay] != sent[0])
        wrong = sum(1 for i in range(delay, len(rows))
                    if seen[i] not in "01" or (seen[i] != sent[i - delay]) != inverting)
        lengths.append(str(delay))
        print(f"chain {chain}: out after {delay} cycles, {'inverted' if inverting else 'not inverted'}, "
              f"{wrong} of {len(rows) - delay} bits wrong; the netlist has {flops} flops, "
              f"{'inverting' if item['inverting'] else 'not inverting'}")
        if delay != flops:
            faults.append(f"chain {chain}: pattern out after {delay} cycles, the chain has {flops} flops")
        if inverting != item["inverting"]:
            faults.append(f"chain {chain}: polarity differs from the netlist's")
        if wrong:
            faults.append(f"chain {chain}: {wrong} bits differ from the pattern")
        if len(rows) - delay <= flops:
            faults.append(f"chain {chain}: pattern not longer than the chain")

    for fault in faults:
        print("FAULT " + fault)
    print(f"check_scan {expected['top']}: {'FAIL' if faults else 'PASS'} "
          f"(chain lengths {' '.join(lengths)} flops, {expected['cycles']} shift cycles)")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--top", required=True)
    step.add_argument("--chains", type=int, required=True)
    step.add_argument("--netlist", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--clock", action="append", default=[])
    step.add_argument("--high", action="append", default=[])
    step = commands.add_parser("judge")
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else judge(args)
    except (OSError, ValueError, KeyError, netlist.NetlistError) as error:
        print(f"check_scan: FAIL (cannot run: {error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
