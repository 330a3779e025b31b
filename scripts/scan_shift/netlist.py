# ----------------------------------------------------------------------------
# netlist.py
# Structural Verilog reader for gate-level netlists
# ----------------------------------------------------------------------------

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind != "space":
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared net, most significant first."""
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self):
        return [(port, self.directions[port], self.bits(port)) for port in self.port_order]


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}


# ============================================================================
# Parser
# ============================================================================

class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text, path))
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else (None, None, None)

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: ends early")
        item = self.items[self.index]
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.path}:{item[2]}: expected {expected!r}, found {item[1]!r}")
        self.index += 1
        return item

    def fail(self, message):
        line = self.peek()[2]
        raise NetlistError(f"{self.path}:{line}: {message}")

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            return value
        if kind == "name":
            return value
        raise NetlistError(f"{self.path}:{line}: expected a name, found {value!r}")

    def number(self):
        kind, value, line = self.take()
        if kind != "number" or "'" in value:
            raise NetlistError(f"{self.path}:{line}: expected an integer, found {value!r}")
        return int(value)

    def range_(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.index < len(self.items):
            kind, value, line = self.take()
            if value != "module":
                raise NetlistError(f"{self.path}:{line}: expected module, found {value!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            self.fail("parameters are not read")
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] in ("input", "output", "inout"):
                self.declaration(module, inside_header=True)
            else:
                module.port_order.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif word is None:
                self.fail(f"module {module.name} has no endmodule")
            else:
                self.instance(module)
        for port in module.port_order:
            if port not in module.directions:
                raise NetlistError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def declaration(self, module, inside_header=False):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        declared_range = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if inside_header:
                    module.port_order.append(name)
            if declared_range is not None or name not in module.ranges:
                module.ranges[name] = declared_range
            if inside_header:
                return
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self, module):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        module.assigns.append((left, right, self.peek()[2]))

    def instance(self, module):
        master = self.identifier()
        line = self.peek()[2]
        if self.peek()[1] == "#":
            self.fail(f"parameters on {master} are not read")
        instance = Instance(master, self.identifier(), line)
        self.take("(")
        position = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.take(".")
                pin = self.identifier()
                self.take("(")
                instance.pins[pin] = self.expression() if self.peek()[1] != ")" else []
                self.take(")")
            else:
                instance.pins[position] = self.expression()
                position += 1
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self):
        """A connection as raw terms: ('net', name, select) or ('const', text)."""
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            terms = []
            while True:
                terms.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return terms
        if kind == "number":
            self.take()
            return [("const", value)]
        name = self.identifier()
        select = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                select = (high, self.number())
            else:
                select = (high, high)
            self.take("]")
        return [("net", name, select)]


def read(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


# ============================================================================
# Bits
# ============================================================================

def constant_bits(text):
    """Bits of a sized constant, most significant first."""
    if "'" not in text:
        value = int(text)
        return [str((value >> index) & 1) for index in range(31, -1, -1)]
    width_text, body = text.split("'", 1)
    body = body.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[body[0].lower()]
    digits = body[1:].replace("_", "").lower()
    width = int(width_text) if width_text else 32
    if base == 10:
        value = int(digits)
        bits = [str((value >> index) & 1) for index in range(width - 1, -1, -1)]
        return bits
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend([digit.replace("?", "z")] * per_digit)
        else:
            bits.extend(format(int(digit, base), f"0{per_digit}b"))
    bits = bits[-width:] if len(bits) >= width else ["0"] * (width - len(bits)) + bits
    return bits


def expand(module, terms):
    """Net names of a connection, one a bit, most significant first. A
    constant bit is given as '1'b0' and so on."""
    bits = []
    for term in terms:
        if term[0] == "const":
            bits.extend(f"1'b{bit}" for bit in constant_bits(term[1]))
            continue
        _, name, select = term
        if select is None:
            bits.extend(module.bits(name))
            continue
        high, low = select
        step = -1 if high >= low else 1
        bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
    return bits


class Nets:
    """Connectivity of one module: every bit-net with the pins on it, after
    the assign statements have joined their two sides."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right, line in module.assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)
        self.pins = {}
        self.instance_pins = {}
        for instance in module.instances:
            connections = {}
            for pin, terms in instance.pins.items():
                connections[pin] = [self.find(bit) for bit in expand(module, terms)]
                for offset, net in enumerate(connections[pin]):
                    self.pins.setdefault(net, []).append((instance, pin, offset))
            self.instance_pins[instance.name] = connections
        self.ports = {}
        for port, direction, bits in module.port_bits():
            for bit in bits:
                self.ports.setdefault(self.find(bit), []).append((bit, direction))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # A constant stays the root, so that a tied net reads as the constant
        if b.startswith("1'b"):
            a, b = b, a
        self.parent[b] = a

    def net(self, bit):
        return self.find(bit)

    def pin_net(self, instance, pin, offset=0):
        nets = self.instance_pins[instance.name].get(pin)
        if not nets:
            return None
        return nets[offset]
