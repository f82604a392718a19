"""Reader for flat gate-level Verilog and the cell liberty, with constant propagation."""

import re
from dataclasses import dataclass, field


# Liberty

@dataclass
class Cell:
    name: str
    inputs: list = field(default_factory=list)
    outputs: dict = field(default_factory=dict)
    kind: str = "comb"

    @property
    def scan(self):
        return self.kind == "flop" and "SCD" in self.inputs and "SCE" in self.inputs

    def follower(self):
        """Input and inversion of a single-input cell whose output repeats it."""
        if self.kind != "comb" or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        text = re.sub(r"[\s()]", "", next(iter(self.outputs.values())).text)
        pin = self.inputs[0]
        if text == pin:
            return pin, False
        if text == "!" + pin:
            return pin, True
        return None


class Function:
    """A liberty boolean function, evaluated in three values (0, 1, None)."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse liberty function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while self.peek() in ("*", "&") or (
                self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"unbalanced liberty function {self.text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"cannot parse liberty function {self.text!r}")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "pin":
            return values.get(node[1])
        if kind == "not":
            value = self.evaluate(values, node[1])
            return None if value is None else 1 - value
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            if left == 0 or right == 0:
                return 0
            return 1 if left == 1 and right == 1 else None
        if kind == "or":
            if left == 1 or right == 1:
                return 1
            return 0 if left == 0 and right == 0 else None
        if left is None or right is None:
            return None
        return left ^ right


def read_liberty(path):
    """Cells of a liberty file: pins, output functions and kind."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    cells = {}
    stack = []
    pin_direction = None
    pin_function = None
    for line in text.splitlines():
        line = line.strip()
        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if group:
            name, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append((name, argument))
            if name == "cell" and len(stack) == 2:
                cells[argument] = Cell(argument)
            elif name == "pin" and len(stack) == 3 and stack[1][0] == "cell":
                pin_direction, pin_function = None, None
            elif name in ("ff", "ff_bank") and len(stack) == 3:
                cells[stack[1][1]].kind = "flop"
            elif name in ("latch", "latch_bank") and len(stack) == 3:
                cell = cells[stack[1][1]]
                if cell.kind != "icg":
                    cell.kind = "latch"
            elif name == "statetable" and len(stack) == 3:
                cell = cells[stack[1][1]]
                if cell.kind == "comb":
                    cell.kind = "latch"
            continue
        attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;", line)
        if attribute and len(stack) >= 2 and stack[1][0] == "cell":
            key, value = attribute.group(1), attribute.group(2).strip('"')
            cell = cells[stack[1][1]]
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell.kind = "icg"
            if len(stack) == 3 and stack[2][0] == "pin" and key == "three_state":
                cell.kind = "other"
            if len(stack) == 3 and stack[2][0] == "pin":
                if key == "direction":
                    pin_direction = value
                elif key in ("function", "state_function"):
                    pin_function = value
        if "}" in line:
            for _ in range(line.count("}")):
                if not stack:
                    break
                name, argument = stack.pop()
                if name == "pin" and len(stack) == 2 and stack[1][0] == "cell":
                    cell = cells[stack[1][1]]
                    if pin_direction == "input":
                        cell.inputs.append(argument)
                    elif pin_direction == "output":
                        cell.outputs[argument] = Function(pin_function) if pin_function else None
    for cell in cells.values():
        if cell.kind == "comb" and any(function is None for function in cell.outputs.values()):
            cell.kind = "other"
    return cells


# Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unexpected text in netlist near {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append(match.group(match.lastgroup))
    return tokens


def constant_bits(token):
    """Bits of a sized constant, MSB first, as 0, 1 or None."""
    size, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = [None if digit in "xz?" else int(digit) for digit in digits]
    elif base == "h" and not re.search(r"[xz?]", digits):
        bits = [int(bit) for bit in format(int(digits, 16), "b")]
    elif base == "d":
        bits = [int(bit) for bit in format(int(digits), "b")]
    else:
        raise ValueError(f"unsupported constant {token}")
    bits = [0] * max(0, width - len(bits)) + bits
    return bits[-width:]


@dataclass
class Instance:
    master: str
    name: str
    connections: dict


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        bits = []
        for name, port_direction in self.ports.items():
            if port_direction == direction:
                bits.extend(self.bits_of(name))
        return bits


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise ValueError(f"netlist: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.skip_to(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif token in ("specify", "initial", "always", "parameter", "localparam"):
                raise ValueError(f"netlist: behavioural item {token!r} in module {module.name}")
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bus = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.take()
            if bus is not None:
                module.ranges[name] = bus
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        """Bits of a connection, MSB first: net names or constants (0, 1, None)."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token == ")":
            self.position -= 1
            return []
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return module.bits_of(token)

    def instance(self, module, master):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, connections))


def read_verilog(path):
    with open(path) as handle:
        return Parser(tokenize(handle.read())).modules()


# Connectivity

class Design:
    """One flat module with its nets resolved to pin lists."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(target, source)
        self.constant = {}
        self.sinks = {}
        self.driver = {}
        self.pins = {}
        self.instances = {}
        self.unknown_masters = set()
        self.extra_drivers = {}
        for bit in module.port_bits("input"):
            self.driver[self.net(bit)] = ("port", bit)
        self.output_ports = {}
        for bit in module.port_bits("output"):
            self.output_ports.setdefault(self.net(bit), []).append(bit)
        for instance in module.instances:
            self.instances[instance.name] = instance
            pins = self.pin_bits(instance)
            self.pins[instance.name] = pins
            directions = self.directions(instance.master)
            if directions is None:
                self.unknown_masters.add(instance.master)
                continue
            for pin, net in pins.items():
                if net is None or isinstance(net, int):
                    continue
                if directions.get(pin) == "output":
                    if net in self.driver:
                        self.extra_drivers.setdefault(net, [self.driver[net]]).append((instance.name, pin))
                    self.driver[net] = (instance.name, pin)
                elif directions.get(pin) == "input":
                    self.sinks.setdefault(net, []).append((instance.name, pin))

    def join(self, target, source):
        if isinstance(source, str):
            source = self.net(source)
        if isinstance(target, str):
            target = self.net(target)
        if target == source:
            return
        if isinstance(target, str):
            self.alias[target] = source
        elif isinstance(source, str):
            self.alias[source] = target

    def net(self, bit):
        if bit is None or isinstance(bit, int):
            return bit
        seen = []
        while isinstance(bit, str) and bit in self.alias:
            seen.append(bit)
            bit = self.alias[bit]
        for name in seen:
            self.alias[name] = bit
        return bit

    def directions(self, master):
        if master in self.cells:
            cell = self.cells[master]
            found = {pin: "input" for pin in cell.inputs}
            found.update({pin: "output" for pin in cell.outputs})
            return found
        if master in self.blocks:
            block = self.blocks[master]
            found = {}
            for name, direction in block.ports.items():
                for bit in block.bits_of(name):
                    found[bit] = direction
            return found
        return None

    def pin_bits(self, instance):
        """Connections of an instance by pin bit (bus pins of blocks split into bits)."""
        pins = {}
        block = self.blocks.get(instance.master)
        for pin, bits in instance.connections.items():
            if block is not None and pin in block.ranges:
                names = block.bits_of(pin)
                if len(bits) != len(names):
                    raise ValueError(f"{instance.name}.{pin}: {len(bits)} bits for a {len(names)}-bit pin")
                for name, bit in zip(names, bits):
                    pins[name] = self.net(bit)
            elif len(bits) == 1:
                pins[pin] = self.net(bits[0])
            elif len(bits) > 1:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = self.net(bit)
        return pins

    def cell(self, name):
        return self.cells.get(self.instances[name].master)

    def propagate(self, inputs):
        """Constant values of every net with the given input port bits set; others are unknown."""
        values = {}
        work = []

        def assign(net, value):
            if net is None or isinstance(net, int) or value is None:
                return
            if values.get(net) != value:
                values[net] = value
                work.append(net)

        for bit, value in inputs.items():
            assign(self.net(bit), value)
        for name, instance in self.instances.items():
            cell = self.cells.get(instance.master)
            if cell is not None and cell.kind == "comb":
                work.append(("cell", name))
        while work:
            item = work.pop()
            if isinstance(item, tuple):
                names = [item[1]]
            else:
                names = [sink for sink, _ in self.sinks.get(item, [])]
            for name in names:
                cell = self.cell(name)
                if cell is None or cell.kind != "comb":
                    continue
                pins = self.pins[name]
                known = {}
                for pin in cell.inputs:
                    net = pins.get(pin)
                    known[pin] = net if isinstance(net, int) else values.get(net)
                for pin, function in cell.outputs.items():
                    assign(pins.get(pin), function.evaluate(known))
        return values

    def value(self, values, net):
        if isinstance(net, int):
            return net
        return values.get(net)
