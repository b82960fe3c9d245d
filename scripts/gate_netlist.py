"""Gate netlist reader"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\b(.*)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}        # name -> (direction, msb, lsb) with msb None for a scalar
        self.vectors = {}      # name -> (msb, lsb) of every declared vector
        self.instances = []    # (cell, name, {pin: [bit, ...] msb first})
        self.assigns = []      # (lhs bit, rhs bit)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        return expand(name, msb, lsb)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def net_name(token):
    if token.startswith("\\"):
        bare = token[1:]
        return bare if SIMPLE_NAME.match(bare) else token
    return token


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if any(c in "xXzZ" for c in digits):
        raise NetlistError(f"unknown constant {token}")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [f"const{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' "
                               f"near token {self.position}")
        self.position += 1
        return token

    def range_(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        result = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(net_name(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(net_name(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            elif token == "supply0" or token == "supply1":
                while self.take() != ";":
                    pass
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        msb, lsb = self.range_()
        while True:
            name = net_name(self.take())
            if msb is not None:
                module.vectors[name] = (msb, lsb)
            if kind != "wire":
                module.ports[name] = (kind, msb, lsb)
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token in (")", ","):
            return []
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        name = net_name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return expand(name, high, low)
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.vectors:
            return expand(name, *module.vectors[name])
        return [name]

    def assignment(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        module.assigns += list(zip(left, right))

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameterised instance of {cell}")
        name = net_name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    return modules


def read_directions(paths):
    """Pin directions and widths of cells and macros, from their models"""
    directions = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\S+?)\s*[(;#]", line)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    continue
                match = PORT_LINE.match(line)
                if cell and match:
                    rest = match.group(2)
                    width = 1
                    bounds = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
                    if bounds:
                        width = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1
                    rest = re.sub(r"\[[^\]]*\]|\b(wire|logic|reg)\b", " ", rest)
                    for name in re.split(r"[,;\s)]+", rest):
                        if name:
                            directions[cell][name] = (match.group(1), width)
    return directions


class Connectivity:
    """Drivers and loads of every bit net in one module"""

    def __init__(self, module, directions, modules):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.instance_by_name = {}
        for name, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in expand(name, msb, lsb):
                    self.drivers[bit] = ("port", bit, None)
        for left, right in module.assigns:
            self.drive(left, ("assign", right, None))
            self.loads.setdefault(right, []).append(("assign", left, None))
        for cell, name, pins in module.instances:
            self.instance_by_name[name] = (cell, pins)
            pin_directions = self.pin_directions(cell, modules, directions)
            for pin, bits in pins.items():
                if pin not in pin_directions:
                    raise NetlistError(f"{module.name}: {cell} {name} has no pin {pin}")
                direction, width = pin_directions[pin]
                if bits and len(bits) != width:
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits for {width}")
                for index, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    if direction == "output":
                        self.drive(bit, ("cell", name, pin_bit))
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin_bit))

    @staticmethod
    def pin_directions(cell, modules, directions):
        if cell in modules:
            sub = modules[cell]
            result = {}
            for name, (direction, msb, lsb) in sub.ports.items():
                result[name] = (direction, 1 if msb is None else abs(msb - lsb) + 1)
            return result
        if cell in directions:
            return directions[cell]
        raise NetlistError(f"no model for cell {cell}")

    def drive(self, bit, source):
        if bit.startswith("const"):
            raise NetlistError(f"{self.module.name}: a constant is driven")
        if bit in self.drivers:
            raise NetlistError(f"{self.module.name}: net {bit} has two drivers")
        self.drivers[bit] = source

    def pin_net(self, instance, pin_bit):
        cell, pins = self.instance_by_name[instance]
        match = re.match(r"(.+)\[(\d+)\]$", pin_bit)
        if pin_bit in pins:
            bits = pins[pin_bit]
            return bits[0] if bits else None
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))] if bits else None
        return None

