"""Structural Verilog netlists as written by the router, read bit by bit."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            result.append((kind, match.group()))
    if position != len(text):
        raise NetlistError(f"{path}: cannot read the end of the file")
    return result


def bit_name(name, index):
    return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"


def span(left, right):
    step = -1 if left > right else 1
    return list(range(left, right + step, step))


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}      # pin name -> list of bit nets, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []             # declared order
        self.directions = {}        # port name -> direction
        self.ranges = {}            # port or wire name -> (left, right)
        self.instances = {}
        self.assigns = []           # (left bit, right bit)

    def port_bits(self, port):
        if port in self.ranges:
            return [bit_name(port, index) for index in span(*self.ranges[port])]
        return [port]


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r} "
                               f"near {self.context()}")
        self.index += 1
        return value

    def context(self):
        return " ".join(value for _, value in self.items[max(0, self.index - 6):self.index + 6])

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found {value!r}")
        return int(value)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        left = self.number()
        self.take(":")
        right = self.number()
        self.take("]")
        return left, right

    def names(self):
        names = [self.take()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.take())
        self.take(";")
        return names


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"d": 10, "h": 16, "o": 8}[base])
        digits = format(number, "b")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit}" for digit in digits]


def expression(reader, module):
    value = reader.peek()
    if value == "{":
        reader.take("{")
        bits = expression(reader, module)
        while reader.peek() == ",":
            reader.take(",")
            bits += expression(reader, module)
        reader.take("}")
        return bits
    value = reader.take()
    if "'" in value:
        return constant_bits(value)
    if reader.peek() == "[":
        reader.take("[")
        left = reader.number()
        if reader.peek() == ":":
            reader.take(":")
            right = reader.number()
            reader.take("]")
            return [bit_name(value, index) for index in span(left, right)]
        reader.take("]")
        return [bit_name(value, left)]
    if value in module.ranges:
        return [bit_name(value, index) for index in span(*module.ranges[value])]
    return [value]


def read_module(reader):
    reader.take("module")
    module = Module(reader.take())
    reader.take("(")
    while reader.peek() != ")":
        module.ports.append(reader.take())
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")

    while reader.peek() != "endmodule":
        word = reader.peek()
        if word in DIRECTIONS or word == "wire":
            reader.take()
            bounds = reader.range()
            for name in reader.names():
                if word != "wire":
                    module.directions[name] = word
                if bounds:
                    module.ranges[name] = bounds
        elif word == "assign":
            reader.take()
            left = expression(reader, module)
            reader.take("=")
            right = expression(reader, module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{reader.path}: assign of unequal widths near {reader.context()}")
            module.assigns += list(zip(left, right))
        else:
            cell = reader.take()
            if reader.peek() == "#":
                raise NetlistError(f"{reader.path}: parameters on {cell} are not read")
            instance = Instance(cell, reader.take())
            reader.take("(")
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                bits = [] if reader.peek() == ")" else expression(reader, module)
                reader.take(")")
                instance.pins[pin] = bits
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            if instance.name in module.instances:
                raise NetlistError(f"{reader.path}: instance {instance.name} twice")
            module.instances[instance.name] = instance
    reader.take("endmodule")
    return module


def read_netlist(path):
    """Every module of a structural netlist, by name."""
    with open(path) as handle:
        reader = Reader(tokens(handle.read(), path), path)
    modules = {}
    while reader.peek() is not None:
        module = read_module(reader)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


CELL_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);")


def read_cell_ports(path):
    """Port directions and widths of the modules in a model file.

    Only declarations with numeric ranges are read, which covers the
    standard cells and the SRAM views; parameterized cores are skipped.
    """
    cells = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["module"]:
                current = Module(re.match(r"\s*module\s+(\w+)", line).group(1))
                cells[current.name] = current
            elif words[:1] == ["endmodule"]:
                current = None
            elif current is not None:
                match = CELL_PORT.match(line)
                if not match:
                    continue
                direction, left, right, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if not re.fullmatch(r"\w+", name):
                        continue
                    current.ports.append(name)
                    current.directions[name] = direction
                    if left is not None:
                        current.ranges[name] = (int(left), int(right))
    return cells


class Design:
    """Netlist modules and cell models, with drivers and loads of each module's bits."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.views = {}

    def definition(self, cell):
        if cell in self.modules:
            return self.modules[cell]
        if cell in self.cells:
            return self.cells[cell]
        raise NetlistError(f"no model or netlist for cell {cell}")

    def view(self, name):
        if name not in self.views:
            self.views[name] = View(self, self.modules[name])
        return self.views[name]


class View:
    """One module's connectivity: every bit net with its driver and loads."""

    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        self.pin_bits = {}      # (instance, pin bit) -> net

        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise NetlistError(f"{module.name}: port {port} has no direction")
            for bit in module.port_bits(port):
                net = self.net(bit)
                if direction == "input":
                    self.drive(net, ("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))

        for instance in module.instances.values():
            definition = design.definition(instance.cell)
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                direction = definition.directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                pin_bits = definition.port_bits(pin)
                if len(pin_bits) != len(bits):
                    raise NetlistError(f"{instance.name}: pin {pin} has {len(pin_bits)} bits, "
                                       f"connected to {len(bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.net(bit)
                    self.pin_bits[instance.name, pin_bit] = net
                    if direction == "output":
                        self.drive(net, (instance.name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin_bit))

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            self.alias[left] = right

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def drive(self, net, driver):
        if net.startswith("1'b"):
            return
        if net in self.drivers:
            raise NetlistError(f"{self.module.name}: net {net} has two drivers, "
                               f"{self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def driver(self, net):
        net = self.net(net)
        if net.startswith("1'b"):
            return ("constant", net)
        return self.drivers.get(net)

    def pin(self, instance, pin_bit):
        return self.pin_bits.get((instance, pin_bit))
