import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []              # names in order
        self.direction = {}          # port name to input, output or inout
        self.ranges = {}             # port or wire name to (msb, lsb)
        self.instances = []          # (cell, instance name, {pin: [bits]})
        self.assigns = []            # ([left bits], [right bits])

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        if kind not in ("space", "attribute"):
            tokens.append((kind, value, line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, value, line = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][2]

    def integer(self):
        value = self.take()
        if not value.isdigit():
            raise NetlistError(f"{self.path}:{self.line()}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            word = self.take()
            if word != "module":
                raise NetlistError(f"{self.path}:{self.line()}: expected 'module', found '{word}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"{self.path}:{self.line()}: parameters in a netlist module")
        self.take("(")
        while self.peek() != ")":
            if self.peek() in ("input", "output", "inout"):
                raise NetlistError(f"{self.path}:{self.line()}: ANSI port lists are not read")
            module.ports.append(self.take())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if span is not None:
                module.ranges[name] = span
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise NetlistError(f"{self.path}:{self.line()}: unexpected '{word}' in a declaration")

    def expression(self, module):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                word = self.take()
                if word == "}":
                    return bits
                if word != ",":
                    raise NetlistError(f"{self.path}:{self.line()}: unexpected '{word}' in a concatenation")
        kind = self.tokens[self.index][0]
        value = self.take()
        if kind == "number":
            return constant_bits(value, self.path, self.line())
        if self.peek() == "[":
            self.take()
            msb = self.integer()
            if self.peek() == ":":
                self.take()
                lsb = self.integer()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}:{self.line()}: assignment of {len(right)} bits to {len(left)}")
        module.assigns.append((left, right))

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}:{self.line()}: parameter override on {cell}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def constant_bits(text, path, line):
    if "'" not in text:
        raise NetlistError(f"{path}:{line}: unsized constant {text}")
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if any(digit in "xXzZ?" for digit in digits):
        raise NetlistError(f"{path}:{line}: unknown bits in constant {text}")
    number = int(digits, base)
    return ["1'b1" if number >> i & 1 else "1'b0" for i in range(int(width) - 1, -1, -1)]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(tokenize(text, path), path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice ({path})")
            modules[name] = module
    return modules


class Design:
    """A netlist flattened to leaf cells, with each net bit merged across assignments and ports."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.leaves = []             # (path, cell, {pin: net})
        self.ports = {}              # top port bit to net
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.ports[bit] = self.find(bit)
        self.flatten(self.top, "", {bit: bit for bit in self.ports})

    def find(self, net):
        self.parent.setdefault(net, net)
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants stay the root of their set, so a net tied to one is seen as constant
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first

    def flatten(self, module, prefix, bound):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return bound.get(bit, prefix + bit)

        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(net(a), net(b))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                inner = {}
                for pin, bits in pins.items():
                    if pin not in child.direction:
                        raise NetlistError(f"{path}: {cell} has no port {pin}")
                    ports = child.bits(pin)
                    if len(ports) != len(bits):
                        raise NetlistError(f"{path}: {len(bits)} bits on {cell}.{pin} of {len(ports)}")
                    for port, bit in zip(ports, bits):
                        inner[port] = self.find(net(bit))
                for port in child.ports:
                    for bit in child.bits(port):
                        inner.setdefault(bit, path + "/" + bit)
                self.flatten(child, path + "/", inner)
            else:
                connected = {}
                for pin, bits in pins.items():
                    # a macro's bus pin is taken as [N-1:0]
                    if len(bits) == 1:
                        connected[pin] = net(bits[0])
                    for i, bit in enumerate(bits if len(bits) > 1 else []):
                        connected[f"{pin}[{len(bits) - 1 - i}]"] = net(bit)
                self.leaves.append((path, cell, connected))

    def resolve(self):
        self.leaves = [(path, cell, {pin: self.find(net) for pin, net in pins.items()})
                       for path, cell, pins in self.leaves]
        self.ports = {bit: self.find(net) for bit, net in self.ports.items()}
