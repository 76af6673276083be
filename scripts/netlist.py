import re
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<punct>[()\[\]{}:;,.=#@*+\-~&|^!?<>/%`])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "reg", "tri", "supply0", "supply1", "wand", "wor", "logic")
KEYWORDS = {"always", "initial", "integer", "real", "string", "genvar", "generate", "function",
            "task", "begin", "end", "if", "else", "for", "case", "assign", "module", "endmodule"}


class NetlistError(Exception):
    pass


def tokens(text, path):
    result = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(32))]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    bits = []
    if base == "d":
        if any(c in "xz?" for c in digits):
            bits = ["x"] * width
        else:
            value = int(digits)
            bits = [str((value >> i) & 1) for i in reversed(range(width))]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x" if digit == "x" else "z"] * step)
            else:
                bits.extend(format(int(digit, 16), f"0{step}b"))
        bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


def is_constant(bit):
    return bit.startswith("1'b")


class Port:
    def __init__(self, name, direction, msb=None, lsb=None):
        self.name = name
        self.direction = direction
        self.msb = msb
        self.lsb = lsb

    def bits(self):
        if self.msb is None:
            return [self.name]
        step = -1 if self.msb >= self.lsb else 1
        return [f"{self.name}[{i}]" for i in range(self.msb, self.lsb + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def vector(self, name):
        if name in self.ranges:
            return self.ranges[name]
        if name in self.ports and self.ports[name].msb is not None:
            return (self.ports[name].msb, self.ports[name].lsb)
        return None

    def port_bits(self):
        bits = []
        for name in self.port_order:
            port = self.ports[name]
            for bit in port.bits():
                bits.append((bit, port.direction))
        return bits


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        if position < len(self.items):
            return self.items[position][1]
        return None

    def take(self):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.items[self.index][1]
        self.index += 1
        return value

    def expect(self, value):
        got = self.take()
        if got != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{got}' (token {self.index})")

    def skip_group(self, opening, closing):
        self.expect(opening)
        depth = 1
        while depth:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1

    def skip_statement(self):
        while self.take() != ";":
            pass

    def integer(self):
        value = self.take()
        if not value.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = self.integer()
        self.expect(":")
        lsb = self.integer()
        self.expect("]")
        return (msb, lsb)


def declaration(reader, module, direction):
    if reader.peek() in NET_KINDS:
        reader.take()
    if reader.peek() == "signed":
        reader.take()
    width = reader.range()
    names = []
    while True:
        names.append(reader.take())
        if reader.peek() != ",":
            break
        if direction and reader.peek(1) in DIRECTIONS:
            break
        reader.take()
    for name in names:
        if direction:
            msb, lsb = width if width else (None, None)
            if name not in module.port_order:
                module.port_order.append(name)
            module.ports[name] = Port(name, direction, msb, lsb)
        elif width:
            module.ranges[name] = width


def expression(reader, module):
    value = reader.take()
    if value == "{":
        bits = []
        while True:
            bits.extend(expression(reader, module))
            separator = reader.take()
            if separator == "}":
                return bits
            if separator != ",":
                raise NetlistError(f"{reader.path}: '{separator}' in a concatenation")
    if re.match(r"\d", value):
        return constant_bits(value)
    name = value
    if reader.peek() == "[":
        reader.take()
        first = reader.integer()
        if reader.peek() == ":":
            reader.take()
            second = reader.integer()
            reader.expect("]")
            step = -1 if first >= second else 1
            return [f"{name}[{i}]" for i in range(first, second + step, step)]
        reader.expect("]")
        return [f"{name}[{first}]"]
    width = module.vector(name)
    if width:
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def header(reader, module):
    if reader.peek() == "#":
        reader.take()
        reader.skip_group("(", ")")
    if reader.peek() != "(":
        reader.expect(";")
        return
    reader.take()
    if reader.peek() == ")":
        reader.take()
        reader.expect(";")
        return
    if reader.peek() in DIRECTIONS:
        while True:
            direction = reader.take()
            if direction not in DIRECTIONS:
                raise NetlistError(f"{reader.path}: '{direction}' in the port list of {module.name}")
            declaration(reader, module, direction)
            separator = reader.take()
            if separator == ")":
                break
            if separator != ",":
                raise NetlistError(f"{reader.path}: '{separator}' in the port list of {module.name}")
    else:
        while True:
            name = reader.take()
            module.port_order.append(name)
            separator = reader.take()
            if separator == ")":
                break
    reader.expect(";")


def instance(reader, module, master):
    if reader.peek() == "#":
        reader.take()
        reader.skip_group("(", ")")
    cell = Instance(master, reader.take())
    reader.expect("(")
    if reader.peek() != ")":
        while True:
            if reader.take() != ".":
                raise NetlistError(f"{reader.path}: {cell.name} has positional connections")
            pin = reader.take()
            reader.expect("(")
            if reader.peek() == ")":
                bits = []
            else:
                bits = expression(reader, module)
            reader.expect(")")
            cell.pins[pin] = bits
            if reader.take() == ")":
                break
    else:
        reader.take()
    reader.expect(";")
    module.instances.append(cell)


def read(paths, ports_only=False):
    """Modules of structural Verilog files. With ports_only, behavioural
    files give their ports alone."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(tokens(handle.read(), path), path)
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            header(reader, module)
            ansi = any(port.direction for port in module.ports.values())
            while True:
                word = reader.peek()
                if word is None:
                    raise NetlistError(f"{path}: {module.name} has no endmodule")
                if word == "endmodule":
                    reader.take()
                    break
                if ports_only:
                    reader.take()
                    if word in DIRECTIONS and not ansi and reader.items[reader.index - 2][1] == ";":
                        declaration(reader, module, word)
                        reader.expect(";")
                elif word in DIRECTIONS:
                    reader.take()
                    declaration(reader, module, word)
                    reader.expect(";")
                elif word in NET_KINDS:
                    reader.take()
                    declaration(reader, module, None)
                    reader.expect(";")
                elif word == "assign":
                    reader.take()
                    while True:
                        target = expression(reader, module)
                        reader.expect("=")
                        source = expression(reader, module)
                        module.assigns.append((target, source))
                        if reader.take() == ";":
                            break
                elif word in ("parameter", "localparam"):
                    reader.skip_statement()
                elif word not in KEYWORDS and (reader.items[reader.index + 1][0] == "name"
                                               or reader.peek(1) == "#"):
                    reader.take()
                    instance(reader, module, word)
                else:
                    raise NetlistError(f"{path}: {module.name} is not a plain netlist ('{word}')")
            missing = [name for name in module.port_order if name not in module.ports]
            if missing:
                raise NetlistError(f"{path}: {module.name} gives no direction for {', '.join(missing[:5])}")
            modules[module.name] = module
    return modules


def add_pinless(library, module):
    """Masters of cells without connections (fill, decap, taps), as empty
    modules, so that a final netlist reads like a synthesized one."""
    for cell in module.instances:
        if cell.master not in library and not cell.pins:
            library[cell.master] = Module(cell.master)


class Graph:
    """Drivers and loads of every bit of one module, with the pin directions
    of its masters taken from the modules in the library."""

    def __init__(self, module, library):
        self.module = module
        self.alias = {}
        for target, source in module.assigns:
            if len(target) != len(source):
                raise NetlistError(f"{module.name}: assign of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        self.instances = {}
        for bit, direction in module.port_bits():
            net = self.net(bit)
            if direction == "input":
                self.driver[net] = ("port", bit)
            else:
                self.loads[net].append(("port", bit))
        for target, source in module.assigns:
            for left, right in zip(target, source):
                if is_constant(right):
                    self.driver[self.net(left)] = ("constant", right)
        for cell in module.instances:
            self.instances[cell.name] = cell
            master = library.get(cell.master)
            if master is None:
                raise NetlistError(f"{module.name}: no model of {cell.master} ({cell.name})")
            cell.net = {}
            for pin, bits in cell.pins.items():
                port = master.ports.get(pin)
                if port is None:
                    raise NetlistError(f"{module.name}: {cell.master} has no pin {pin} ({cell.name})")
                pin_bits = port.bits()
                if bits and len(bits) != len(pin_bits):
                    raise NetlistError(f"{module.name}: {cell.name}.{pin} takes {len(pin_bits)} bits, "
                                       f"given {len(bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.net(bit)
                    cell.net[pin_bit] = net
                    if port.direction == "output":
                        self.driver[net] = (cell.name, pin_bit)
                    else:
                        self.loads[net].append((cell.name, pin_bit))
            for bit, constant in ((b, n) for b, n in cell.net.items() if is_constant(n)):
                self.driver.setdefault(constant, ("constant", constant))

    def net(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                raise NetlistError(f"{self.module.name}: assign loop at {bit}")
        return bit


def pins_of(library, cell, direction):
    """Pins of an instance, as bits, that its master gives the direction."""
    ports = library[cell.master].ports
    return [bit for port in ports.values() if port.direction == direction
            for bit in port.bits() if bit in cell.net]


LOGIC = re.compile(r"\s*assign\s+(\S+)\s*=\s*([^;]+);")


def cell_logic(path):
    """Combinational cells of a model file written by yosys from Liberty, as
    master to (inputs, outputs, assignments); cells with state are left out."""
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^module\s+(\S+)\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(3)
        if "always" in body:
            continue
        inputs = re.findall(r"^\s*input\s+(\S+);", body, re.M)
        outputs = re.findall(r"^\s*output\s+(\S+);", body, re.M)
        steps = []
        for line in body.splitlines():
            assign = LOGIC.match(line)
            if assign:
                source = re.sub(r"1'[bh]([01])", r"\1", assign.group(2))
                steps.append((assign.group(1), compile(source, name, "eval")))
        cells[name] = (inputs, outputs, steps)
    return cells


def evaluate(logic, values):
    """Outputs of a combinational cell for input values of 0 and 1."""
    inputs, outputs, steps = logic
    known = dict(values)
    pending = list(steps)
    while pending:
        left = []
        for target, code in pending:
            try:
                known[target] = eval(code, {}, dict(known)) & 1
            except NameError:
                left.append((target, code))
        if len(left) == len(pending):
            raise NetlistError(f"cannot evaluate {[target for target, _ in left]}")
        pending = left
    return {name: known[name] for name in outputs}


def replace_pin(text, instance, pin, value):
    """Netlist text with one connection of an instance replaced, and the
    text of the connection it had."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance):
        head = re.compile(r"(?<=\s)" + re.escape(instance) + r"\s*\(")
    else:
        head = re.compile(r"(?<=\s)\\" + re.escape(instance) + r"\s+\(")
    found = list(head.finditer(text))
    if len(found) != 1:
        raise NetlistError(f"instance {instance} found {len(found)} times")
    start = found[0].end()
    end = text.index(";", start)
    statement = text[start:end]
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\(((?:[^()]|\\\S+\s)*)\)")
    matches = list(connection.finditer(statement))
    if len(matches) != 1:
        raise NetlistError(f"{instance} has {len(matches)} connections of {pin}")
    old = matches[0].group(1)
    changed = statement[:matches[0].start()] + f".{pin}({value})" + statement[matches[0].end():]
    return text[:start] + changed + text[end:], old
