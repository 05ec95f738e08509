#!/usr/bin/env python3
# ============================================================================
# cones.py -- changed register cones and their import list
# ============================================================================
"""Usage: cones.py --old OLD.v --new NEW.v --lef LEF... --out DIR

Compares every register of two synthesized netlists of one top by the
structure of its input cones, down to register outputs, ports and macro
pins, and writes the registers that are new or changed (DIR/registers.tsv)
with the cells and connections that bring their cones into the routed
database (DIR/import.tsv). A netlist that cannot be read in full stops it.
"""
import argparse
import collections
import hashlib
import os
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|[(){},.;:\[\]]")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def read_lefs(paths):
    """Pin directions and classes of every master, by name."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError("LEF %s does not exist" % path)
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and not master["class"]:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        raise InputError("no masters in the LEF files")
    return masters


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise InputError("unparsed text %r" % skipped.strip()[:60])
        position = match.end()
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word
    if text[position:].strip():
        raise InputError("unparsed text %r" % text[position:].strip()[:60])


class Netlist:
    def __init__(self, path, masters):
        if not os.path.isfile(path):
            raise InputError("netlist %s does not exist" % path)
        self.path = path
        self.masters = masters
        self.cells = {}           # name -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.buses = {}
        with open(path) as handle:
            self.parse(list(tokens(handle.read())))
        self.index()

    def parse(self, words):
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(words):
                raise InputError("%s ends early" % self.path)
            word = words[position]
            position += 1
            if expected is not None and word != expected:
                raise InputError("%s: %r where %r was expected" % (self.path, word, expected))
            return word

        def net():
            name = take()
            if position < len(words) and words[position] == "[":
                take("[")
                bit = take()
                take("]")
                name = "%s[%s]" % (name, bit)
            return name

        def expression():
            if words[position] == "{":
                take("{")
                parts = [net()]
                while words[position] == ",":
                    take(",")
                    parts.append(net())
                take("}")
                return parts
            return [net()]

        take("module")
        take()
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "wire"):
                width = None
                if words[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                names = [take()]
                while take() == ",":
                    names.append(take())
                for name in names:
                    bits = [name] if width is None else \
                        ["%s[%d]" % (name, bit) for bit in range(min(width), max(width) + 1)]
                    if word == "input":
                        self.inputs.update(bits)
                    elif word == "output":
                        self.outputs.update(bits)
                    if width is not None:
                        self.buses[name] = width
                continue
            if word == "assign":
                raise InputError("%s: assign statements are not expected" % self.path)
            master, name = word, take()
            if master not in self.masters:
                raise InputError("%s: no view of %s (%s)" % (self.path, master, name))
            pins = {}
            take("(")
            while words[position] != ")":
                take(".")
                pin = take()
                take("(")
                parts = expression() if words[position] != ")" else []
                take(")")
                if len(parts) == 1:
                    pins[pin] = parts[0]
                elif parts:
                    for offset, part in enumerate(parts):
                        pins["%s[%d]" % (pin, len(parts) - 1 - offset)] = part
                if words[position] == ",":
                    take(",")
            take(")")
            take(";")
            if name in self.cells:
                raise InputError("%s: cell %s twice" % (self.path, name))
            self.cells[name] = (master, pins)

    def direction(self, master, pin):
        found = self.masters[master]["pins"].get(pin)
        if found is None:
            raise InputError("%s: %s has no pin %s" % (self.path, master, pin))
        return found

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        raise InputError("%s: net %s has two drivers" % (self.path, net))
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name][0]
        view = self.masters[master]
        if view["class"] == "BLOCK":
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        if master.startswith("TIE"):
            return "tie"
        return "logic"

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.direction(master, pin) != "OUTPUT"
                      and self.masters[master]["pins"].get(pin) != "INOUT")


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
def family(master):
    """A master's logic function, without its drive and threshold."""
    return re.sub(r"(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_\w+$", "", master)


def invert(signature):
    return signature[1:] if signature.startswith("~") else "~" + signature


class Signatures:
    """Hashes of each net's cone, with leaves named as in both netlists.

    Every cell is rewritten as AND, XOR and majority nodes with inverted
    edges, so that the same logic hashes alike whatever the drive,
    threshold, buffering, De Morgan form, input order or grouping of wide
    gates that synthesis chose: nested ANDs and XORs merge into one node,
    and inversions move from a node's inputs to its output where the
    function allows.
    """

    def __init__(self, netlist, nodes):
        self.netlist = netlist
        self.memo = {}
        self.nodes = nodes

    def node(self, kind, children):
        if kind == "AND":
            merged = []
            for child in children:
                if not child.startswith("~") and self.nodes.get(child, ("",))[0] == "AND":
                    merged.extend(self.nodes[child][1])
                else:
                    merged.append(child)
            merged = sorted(set(merged))
            if len(merged) == 1:
                return merged[0]
            children, sign = merged, ""
        elif kind == "XOR":
            parity = 0
            merged = []
            for child in children:
                if child.startswith("~"):
                    parity ^= 1
                    child = child[1:]
                if self.nodes.get(child, ("",))[0] == "XOR":
                    merged.extend(self.nodes[child][1])
                else:
                    merged.append(child)
            counts = collections.Counter(merged)
            merged = sorted(child for child, count in counts.items() if count % 2)
            if len(merged) == 1:
                return invert(merged[0]) if parity else merged[0]
            children, sign = merged, "~" if parity else ""
        else:
            inverted = sum(child.startswith("~") for child in children)
            sign = ""
            if inverted * 2 > len(children):
                children, sign = [invert(child) for child in children], "~"
            children = sorted(children)
        text = "%s(%s)" % (kind, ",".join(children))
        signature = hashlib.sha1(text.encode()).hexdigest()
        self.nodes[signature] = (kind, children)
        return sign + signature

    def combine(self, master, pin, inputs):
        name = family(master)
        values = dict(inputs)
        ordered = [signature for _, signature in inputs]
        if re.match(r"^(BUF|HB)", name):
            return ordered[0]
        if re.match(r"^(INV|CKINV)", name):
            return invert(ordered[0])
        match = re.match(r"^(AND|NAND|OR|NOR|XOR|XNOR)\d$", name)
        if match:
            operator = match.group(1)
            if operator in ("AND", "NAND"):
                value = self.node("AND", ordered)
            elif operator in ("OR", "NOR"):
                value = invert(self.node("AND", [invert(signature) for signature in ordered]))
            else:
                value = self.node("XOR", ordered)
            return invert(value) if operator in ("NAND", "NOR", "XNOR") else value
        match = re.match(r"^(AO|OA)I?\d+$", name)
        if match:
            terms = collections.defaultdict(list)
            for input_pin, signature in inputs:
                letter = re.match(r"^([A-Z])\d*$", input_pin)
                terms[letter.group(1) if letter and input_pin[1:] else input_pin].append(signature)
            if match.group(1) == "AO":
                products = [self.node("AND", term) for term in terms.values()]
                value = invert(self.node("AND", [invert(product) for product in products]))
            else:
                sums = [invert(self.node("AND", [invert(signature) for signature in term])) for term in terms.values()]
                value = self.node("AND", sums)
            return invert(value) if "I" in name[2:] else value
        if name == "MAJ":
            return self.node("MAJ", ordered)
        if name in ("FA", "HA"):
            carry = self.node("MAJ" if name == "FA" else "AND", [values[key] for key in sorted(values)])
            total = self.node("XOR", ordered)
            if pin == "CON":
                return invert(carry)
            if pin == "SN":
                return invert(total)
        raise InputError("%s: no logic rule for %s/%s" % (self.netlist.path, master, pin))

    def leaf(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            return "undriven"
        cell, pin = source
        if cell == "port":
            return "port:" + pin
        kind = self.netlist.kind(cell)
        if kind in ("register", "macro"):
            return "%s:%s/%s" % (kind, cell, pin)
        if kind == "tie":
            return "tie:" + family(self.netlist.cells[cell][0])
        return None

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs_of(cell)
            pending = [source for _, source in inputs if source not in self.memo]
            if pending:
                if len(stack) > 200000:
                    raise InputError("%s: combinational loop near %s" % (self.netlist.path, cell))
                stack.extend(pending)
                continue
            master = self.netlist.cells[cell][0]
            self.memo[current] = self.combine(master, pin, [(name, self.memo[source]) for name, source in inputs])
            stack.pop()
        return self.memo[net]


def endpoints(netlist, signatures):
    """Every register pin, macro input and output port with its cone's hash."""
    found = {}
    for name in netlist.cells:
        kind = netlist.kind(name)
        if kind not in ("register", "macro"):
            continue
        for pin, net in netlist.inputs_of(name):
            found[(kind, name, pin)] = signatures.of(net)
    for port in netlist.outputs:
        source = netlist.driver.get(port)
        found[("port", port, "")] = signatures.of(port) if source else "undriven"
    return found


# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
# Structure differs in far more cones than the logic does, since synthesis
# of the whole top restructures logic that the change never reached. Cones
# that differ in structure are therefore simulated on random leaf values,
# and those that agree are proved equal by an SMT solver. Only a proof
# keeps a cone: a difference, a time-out or an unknown counts as changed.
class Evaluator:
    def __init__(self, nodes, width, seed):
        self.nodes = nodes
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.memo = {}

    def leaf(self, name):
        if name == "tie:TIEHI":
            return self.mask
        if name in ("tie:TIELO", "undriven"):
            return 0
        return random.Random("%s/%s" % (self.seed, name)).getrandbits(self.width)

    def value(self, signature):
        stack = [signature.lstrip("~")]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current not in self.nodes:
                self.memo[current] = self.leaf(current)
                stack.pop()
                continue
            kind, children = self.nodes[current]
            pending = [child.lstrip("~") for child in children if child.lstrip("~") not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            values = [self.memo[child[1:]] ^ self.mask if child.startswith("~") else self.memo[child]
                      for child in children]
            if kind == "AND":
                result = self.mask
                for item in values:
                    result &= item
            elif kind == "XOR":
                result = 0
                for item in values:
                    result ^= item
            else:
                a, b, c = values
                result = (a & b) | (a & c) | (b & c)
            self.memo[current] = result
            stack.pop()
        result = self.memo[signature.lstrip("~")]
        return result ^ self.mask if signature.startswith("~") else result


def prove(pairs, nodes, timeout_ms):
    """Solver verdicts (unsat means equal) for pairs of signatures."""
    leaves = {}
    defined = {}
    lines = ["(set-option :timeout %d)" % timeout_ms]

    def term(signature):
        body = signature.lstrip("~")
        name = defined.get(body) or leaves.get(body)
        return "(not %s)" % name if signature.startswith("~") else name

    def define(signature):
        stack = [signature.lstrip("~")]
        while stack:
            current = stack[-1]
            if current in defined or current in leaves:
                stack.pop()
                continue
            if current not in nodes:
                leaves[current] = "l%d" % len(leaves)
                if current == "tie:TIEHI":
                    lines.append("(define-fun %s () Bool true)" % leaves[current])
                elif current in ("tie:TIELO", "undriven"):
                    lines.append("(define-fun %s () Bool false)" % leaves[current])
                else:
                    lines.append("(declare-const %s Bool)" % leaves[current])
                stack.pop()
                continue
            kind, children = nodes[current]
            pending = [child.lstrip("~") for child in children
                       if child.lstrip("~") not in defined and child.lstrip("~") not in leaves]
            if pending:
                stack.extend(pending)
                continue
            items = [term(child) for child in children]
            if kind == "AND":
                body = "(and %s)" % " ".join(items)
            elif kind == "XOR":
                body = "(xor %s)" % " ".join(items)
            else:
                a, b, c = items
                body = "(or (and %s %s) (and %s %s) (and %s %s))" % (a, b, a, c, b, c)
            defined[current] = "n%d" % len(defined)
            lines.append("(define-fun %s () Bool %s)" % (defined[current], body))
            stack.pop()

    for old, new in pairs:
        define(old)
        define(new)
        lines.append("(push)")
        lines.append("(assert (xor %s %s))" % (term(old), term(new)))
        lines.append("(check-sat)")
        lines.append("(pop)")
    try:
        run = subprocess.run(["z3", "-in"], input="\n".join(lines) + "\n", capture_output=True, text=True,
                             timeout=600 + len(pairs) * timeout_ms / 1000)
    except FileNotFoundError:
        raise InputError("the SMT solver z3 is not installed")
    except subprocess.TimeoutExpired:
        raise InputError("the SMT solver did not finish")
    verdicts = run.stdout.split()
    if len(verdicts) != len(pairs) or any(verdict not in ("sat", "unsat", "unknown") for verdict in verdicts):
        raise InputError("the SMT solver answered %d of %d queries: %s"
                         % (len(verdicts), len(pairs), (run.stdout + run.stderr).strip()[:200]))
    return verdicts


def compare(old_ends, new_ends, nodes, width, seed, timeout_ms):
    """Endpoints present in both whose cones differ in function."""
    different = sorted(key for key in new_ends if key in old_ends and old_ends[key] != new_ends[key])
    evaluator = Evaluator(nodes, width, seed)
    simulated = [key for key in different
                 if evaluator.value(old_ends[key]) != evaluator.value(new_ends[key])]
    candidates = [key for key in different if key not in set(simulated)]
    verdicts = prove([(old_ends[key], new_ends[key]) for key in candidates], nodes, timeout_ms)
    figures = {"structure": len(different), "simulation": len(simulated),
               "proved": verdicts.count("unsat"), "refuted": verdicts.count("sat"),
               "undecided": verdicts.count("unknown")}
    changed = set(simulated) | {key for key, verdict in zip(candidates, verdicts) if verdict != "unsat"}
    return changed, figures


# ----------------------------------------------------------------------------
# Import list
# ----------------------------------------------------------------------------
class Layout:
    """Nets of the routed database's netlist, by the signature of their cone.

    A net of a changed cone whose logic the database already holds is taken
    from there instead of being imported. Every copy of it is listed, the
    gate's or register's own output first and then the buffered copies, so
    that placement can take the nearest. Delay cells and nets that only
    feed scan inputs are left out, and a port's own net where a buffer
    follows it.
    """

    def __init__(self, netlist, nodes):
        self.netlist = netlist
        signatures = Signatures(netlist, nodes)
        found = collections.defaultdict(list)
        for net, (cell, pin) in sorted(netlist.driver.items()):
            loads = netlist.loads.get(net, [])
            if not loads or all(load_pin == "SI" for _, load_pin in loads):
                continue
            if cell == "port":
                found["port:" + pin].append((2, net, "port", pin))
                continue
            name = family(netlist.cells[cell][0])
            if name.startswith("HB") or netlist.kind(cell) == "tie":
                continue
            signature = signatures.of(net)
            buffered = re.match(r"^(BUF|INV|CKINV)", name) is not None and netlist.kind(cell) == "logic"
            found[signature].append((1 if buffered else 0, net, cell, pin))
        self.nets = {}
        for signature, candidates in found.items():
            candidates.sort()
            if signature.startswith("port:") and len(candidates) > 1:
                candidates = candidates[1:]
            self.nets[signature] = [candidate[2:] for candidate in candidates]

    def reference(self, signature):
        places = self.nets.get(signature)
        if not places:
            return None
        return "pin\t" + "\t".join("%s\t%s" % place for place in places)


def import_list(netlist, signatures, pins, new_registers, layout):
    """Cells of the cones behind the given register pins, with new names."""
    reused = {}
    cells = []
    seen = set()
    stack = [net for _, _, net in pins]
    while stack:
        net = stack.pop()
        source = netlist.driver.get(net)
        if source is None:
            raise InputError("%s: net %s in a changed cone has no driver" % (netlist.path, net))
        cell, _ = source
        if cell == "port" or cell in seen or netlist.kind(cell) not in ("logic", "tie"):
            continue
        if netlist.kind(cell) == "logic":
            place = layout.reference(signatures.of(net))
            if place:
                reused[net] = place
                continue
        seen.add(cell)
        cells.append(cell)
        stack.extend(source for _, source in netlist.inputs_of(cell))

    cells.sort(key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    names = {cell: "eco_%d" % index for index, cell in enumerate(cells)}
    nets = {}

    def new_net(net):
        if net not in nets:
            nets[net] = "eco_net_%d" % len(nets)
        return nets[net]

    def reference(net):
        if net in reused:
            return reused[net]
        cell, pin = netlist.driver[net]
        if cell in names or cell in new_registers:
            return "net\t%s" % new_net(net)
        place = layout.reference(signatures.of(net))
        if place is None:
            raise InputError("the layout holds no net for %s/%s" % (cell, pin))
        return place

    lines = []
    for register in sorted(new_registers):
        master, connections = netlist.cells[register]
        lines.append("register\t%s\t%s" % (register, master))
        for pin, net in sorted(connections.items()):
            if netlist.direction(master, pin) == "OUTPUT":
                if netlist.loads.get(net):
                    lines.append("output\t%s\t%s\tnet\t%s" % (register, pin, new_net(net)))
    for cell in cells:
        master, connections = netlist.cells[cell]
        lines.append("cell\t%s\t%s\t%s" % (names[cell], master, cell))
        for pin, net in sorted(connections.items()):
            if netlist.direction(master, pin) == "OUTPUT":
                lines.append("output\t%s\t%s\tnet\t%s" % (names[cell], pin, new_net(net)))
            else:
                lines.append("input\t%s\t%s\t%s" % (names[cell], pin, reference(net)))
    for register, pin, net in sorted(pins):
        lines.append("connect\t%s\t%s\t%s" % (register, pin, reference(net)))
    return lines, cells, len(set(reused.values()))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=20000, help="solver time a cone, ms")
    options = parser.parse_args()

    masters = read_lefs(options.lef)
    old = Netlist(options.old, masters)
    new = Netlist(options.new, masters)
    nodes = {}
    new_signatures = Signatures(new, nodes)
    old_ends = endpoints(old, Signatures(old, nodes))
    new_ends = endpoints(new, new_signatures)

    old_registers = {name for kind, name, _ in old_ends if kind == "register"}
    new_registers = {name for kind, name, _ in new_ends if kind == "register"}
    added = new_registers - old_registers
    removed = old_registers - new_registers
    if removed:
        raise InputError("%d registers of the old netlist are gone, such as %s"
                         % (len(removed), sorted(removed)[0]))

    different, figures = compare(old_ends, new_ends, nodes, options.patterns, options.seed, options.timeout)
    changed = collections.defaultdict(list)
    others = []
    for key in sorted(new_ends):
        kind, name, pin = key
        if kind == "register" and name in added:
            continue
        if key not in old_ends:
            if kind == "macro" and new.cells[name][1].get(pin) is None:
                continue
            others.append("%s %s %s (new pin)" % key)
        elif key in different:
            if kind == "register":
                changed[name].append(pin)
            else:
                others.append("%s %s %s" % key)
    for key in sorted(set(old_ends) - set(new_ends)):
        others.append("%s %s %s (gone)" % key)
    if others:
        raise InputError("cones outside the registers differ, which this import does not cover: %s"
                         % "; ".join(others[:8]))

    pins = []
    for name in sorted(added):
        for pin, net in new.inputs_of(name):
            if pin in ("CLK", "SE", "SI"):
                continue
            pins.append((name, pin, net))
    for name, changed_pins in changed.items():
        for pin in changed_pins:
            pins.append((name, pin, new.cells[name][1][pin]))
    layout = Layout(Netlist(options.layout, masters), nodes)
    lines, cells, reused = import_list(new, new_signatures, pins, added, layout)

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "registers.tsv"), "w") as handle:
        handle.write("register\tstatus\tpins\n")
        for name in sorted(added):
            handle.write("%s\tnew\t\n" % name)
        for name in sorted(changed):
            handle.write("%s\tchanged\t%s\n" % (name, ",".join(changed[name])))
    with open(os.path.join(options.out, "import.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    groups = collections.Counter(re.sub(r"(\[\d+\])?\$.*$", "", name) for name in added | set(changed))
    print("cones: %d endpoints differ in structure, %d of them in simulation; of the rest %d proved equal, "
          "%d refuted, %d undecided" % (figures["structure"], figures["simulation"], figures["proved"],
                                        figures["refuted"], figures["undecided"]))
    print("cones: %d registers compared, %d new, %d changed, %d cells to import, %d nets of the layout reused"
          % (len(new_registers), len(added), len(changed), len(cells), reused))
    for group, count in sorted(groups.items()):
        print("cones: %-40s %4d" % (group, count))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print("cones: %s" % error)
        sys.exit(1)
