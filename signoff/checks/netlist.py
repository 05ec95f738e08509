# ============================================================================
# netlist.py -- gate-level Verilog reader for the checks
# ============================================================================
import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;:.=\#])
""", re.X)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        return [bit for port in self.ports if direction in (None, self.direction[port]) for bit in self.bits(port)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    position, found = 0, []
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f"cannot read '{skipped.strip()[:40]}'")
        position = match.end()
        found.append(match.group())
    if text[position:].strip():
        raise NetlistError(f"cannot read '{text[position:].strip()[:40]}'")
    return found


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
    if not match:
        return None
    width = int(match.group(1) or 32)
    base = {"b": 1, "o": 3, "h": 4}.get(match.group(2).lower())
    digits = match.group(3).replace("_", "").lower()
    if base is None:
        text = format(int(digits), "b")
    else:
        text = "".join(d * base if d in "xz" else format(int(d, 16), "b").zfill(base) for d in digits)
    text = text.rjust(width, "0")[-width:]
    return ["const" + bit for bit in text]


class Parser:
    def __init__(self, items):
        self.items = items
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise NetlistError(f"expected {expected!r}, found {item!r}")
        self.at += 1
        return item

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        item = self.take()
        if item == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if item == ")":
            self.at -= 1
            return []
        constant = constant_bits(item)
        if constant:
            return constant
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{item}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{item}[{high}]"]
        return module.bits(item)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                item = self.take()
                if item != ",":
                    module.ports.append(item)
            self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if item in ("input", "output", "inout"):
                        module.direction[name] = item
                    if self.take() == ";":
                        break
            elif item == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        mark = self.take()
                        depth += {"(": 1, ")": -1}.get(mark, 0)
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(item, name, pins))


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokens(handle.read()))
        while parser.peek() is not None:
            module = parser.module()
            modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Connections:
    """Nets of one module as classes of bits joined by assigns, with the
    instance pins on each class. A pin bit is (instance, pin, index), the
    index counted from the pin's least significant bit."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.pins = {}
        self.pin_net = {}
        for instance in module.instances:
            child = modules.get(instance.master)
            for pin, bits in instance.pins.items():
                width = len(child.bits(pin)) if child and pin in child.direction else len(bits)
                if len(bits) != width:
                    raise NetlistError(f"{module.name}/{instance.name}.{pin}: {len(bits)} bits for {width}")
                for offset, bit in enumerate(bits):
                    index = width - 1 - offset
                    net = self.find(bit)
                    self.pins.setdefault(net, []).append((instance, pin, index))
                    self.pin_net[(instance.name, pin, index)] = net
        self.port_of = {}
        for port in module.ports:
            bits = module.bits(port)
            for offset, bit in enumerate(bits):
                self.port_of.setdefault(self.find(bit), []).append((port, len(bits) - 1 - offset))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def port_net(self, port, index=None):
        bits = self.module.bits(port)
        if index is None:
            if len(bits) != 1:
                raise NetlistError(f"{self.module.name}.{port} is a bus")
            return self.find(bits[0])
        return self.find(bits[len(bits) - 1 - index])


def base_name(instance_name):
    """The register name that synthesis kept, without its cell type suffix."""
    name = instance_name.lstrip("\\")
    return re.sub(r"\$_[A-Z0-9_]+?_(_\d+)?$", "", name)
