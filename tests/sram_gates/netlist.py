# Gate-level netlist reader

import gzip
import re
from pathlib import Path

# Output pins of the kit's standard cells. Every other pin of a standard
# cell is an input.
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}

    def net(self, pin):
        """Give the single net on a one-bit pin, or None."""
        bits = self.pins.get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Netlist:
    """One module of a flat netlist, with the connections of every net.

    A net is a pair of name and bit index, the index None for a scalar.
    Constants are nets named by their value, which nothing drives."""

    def __init__(self, module, directions):
        self.module = module
        self.name = module.name
        self.instances = module.instances
        self.master_directions = directions
        self.unknown_masters = set()
        self.connections = {}
        self.assigned = {}

        # Collect each net's pins
        for instance in self.instances.values():
            for pin, bits in instance.pins.items():
                for net in bits:
                    self.connections.setdefault(net, []).append((instance, pin))

        # Keep assigns as zero-delay buffers
        for target, source in module.assigns:
            self.assigned[target] = source

    def direction(self, instance, pin):
        master = instance.master
        if STANDARD_CELL.search(master):
            return "output" if pin in CELL_OUTPUTS else "input"
        pins = self.master_directions.get(master)
        if pins is None or pin not in pins:
            self.unknown_masters.add(master)
            return "unknown"
        return pins[pin]

    def port_direction(self, net):
        name, _ = net
        return self.module.directions.get(name) if name in self.module.ports else None

    def driver(self, net):
        """Give the driver of a net as ('port', name), ('cell', instance,
        pin), ('assign', net) or ('constant', value), and the pins of
        unknown direction on it. Several drivers are an error."""
        if net[0].startswith("'"):
            return ("constant", net[0][1:]), []
        drivers = []
        unknown = []
        if self.port_direction(net) in ("input", "inout"):
            drivers.append(("port", format_net(net)))
        if net in self.assigned:
            drivers.append(("assign", self.assigned[net]))
        for instance, pin in self.connections.get(net, []):
            direction = self.direction(instance, pin)
            if direction == "output":
                drivers.append(("cell", instance, pin))
            elif direction != "input":
                unknown.append((instance, pin))
        if len(drivers) > 1:
            names = ", ".join(describe(driver) for driver in drivers)
            raise NetlistError(f"net {format_net(net)} has {len(drivers)} drivers: {names}")
        return (drivers[0] if drivers else None), unknown

    def loads(self, net):
        """Give the cell inputs, ports and assigns that a net feeds."""
        loads = []
        for instance, pin in self.connections.get(net, []):
            if self.direction(instance, pin) != "output":
                loads.append((instance, pin))
        if self.port_direction(net) in ("output", "inout"):
            loads.append(("port", format_net(net)))
        for target, source in self.assigned.items():
            if source == net:
                loads.append(("assign", format_net(target)))
        return loads


def format_net(net):
    name, bit = net
    if name.startswith("'"):
        return name[1:]
    return name if bit is None else f"{name}[{bit}]"


def describe(driver):
    kind = driver[0]
    if kind == "cell":
        return f"{driver[1].name}/{driver[2]} ({driver[1].master})"
    if kind == "assign":
        return f"assign from {format_net(driver[1])}"
    return f"{kind} {driver[1]}"


class Parser:
    def __init__(self, text, source):
        self.source = source
        self.tokens = []
        self.lines = []
        position = 0
        line = 1
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"{source}:{line}: unexpected text {text[position:position + 20]!r}")
            kind = match.lastgroup
            value = match.group()
            if kind not in ("space", "comment"):
                if kind == "escaped":
                    value = value[1:]
                self.tokens.append((kind, value))
                self.lines.append(line)
            line += value.count("\n") if kind in ("space", "comment") else 0
            position = match.end()
        self.index = 0

    def error(self, message):
        line = self.lines[min(self.index, len(self.lines) - 1)] if self.lines else 0
        return NetlistError(f"{self.source}:{line}: {message}")

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, value=None):
        if self.index >= len(self.tokens):
            raise self.error("unexpected end of file")
        token = self.tokens[self.index]
        if value is not None and token[1] != value:
            raise self.error(f"expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise self.error(f"expected a name, found '{value}'")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise self.error(f"expected a number, found '{value}'")
        return int(value)

    def modules(self):
        modules = []
        while self.index < len(self.tokens):
            kind, value = self.take()
            if value != "module":
                raise self.error(f"expected 'module', found '{value}'")
            modules.append(self.module())
        return modules

    def module(self):
        module = Module(self.identifier())

        # Read the port list, in either header style
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            width = None
            while self.peek()[1] != ")":
                word = self.peek()[1]
                if word in ("input", "output", "inout"):
                    self.take()
                    direction = word
                    width = None
                    if self.peek()[1] == "wire":
                        self.take()
                    if self.peek()[1] == "[":
                        width = self.range()
                    continue
                name = self.identifier()
                module.ports.append(name)
                if direction:
                    module.directions[name] = direction
                    if width:
                        module.ranges[name] = width
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
        self.take(";")

        # Read the body
        while True:
            kind, word = self.peek()
            if word is None:
                raise self.error(f"module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in DECLARATIONS:
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise self.error(f"unexpected '{word}' in module {module.name}")

    def range(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return (high, low)

    def declaration(self, module):
        kind = self.take()[1]
        width = None
        if self.peek()[1] == "wire":
            self.take()
        if self.peek()[1] == "[":
            width = self.range()
        while True:
            name = self.identifier()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if width:
                module.ranges[name] = width
            word = self.take()[1]
            if word == ";":
                return
            if word != ",":
                raise self.error(f"expected ',' or ';' in a declaration, found '{word}'")

    def assign(self, module):
        self.take("assign")
        while True:
            target = self.expression()
            self.take("=")
            source = self.expression()
            module.assigns.append((target, source))
            word = self.take()[1]
            if word == ";":
                return
            if word != ",":
                raise self.error(f"expected ',' or ';' after an assign, found '{word}'")

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            raise self.error(f"parameters on instance of {master} in a gate-level netlist")
        name = self.identifier()
        instance = Instance(master, name)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise self.error(f"connection by position on {name}")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            expression = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            instance.pins[pin] = expression
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise self.error(f"instance {name} appears twice")
        module.instances[name] = instance

    def expression(self):
        """Read a net expression as a list of terms, most significant first.
        A term is (name, range or bit or None) or a constant."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            terms = []
            while True:
                terms.extend(self.expression())
                word = self.take()[1]
                if word == "}":
                    return terms
                if word != ",":
                    raise self.error(f"expected ',' or '}}' in a concatenation, found '{word}'")
        if kind == "constant":
            self.take()
            return [("constant", value)]
        if kind == "number":
            self.take()
            return [("constant", f"32'd{value}")]
        name = self.identifier()
        if self.peek()[1] == "[":
            return [("net", name, self.range())]
        return [("net", name, None)]


def constant_bits(text):
    """Give the bits of a sized constant, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    size = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base == "d":
        bits = bin(int(digits))[2:] if digits.isdigit() else "x" * size
    else:
        per = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit.lower() in "xz?":
                bits += digit.lower().replace("?", "z") * per
            else:
                bits += bin(int(digit, 16))[2:].zfill(per)
    bits = bits[-size:].rjust(size, "0")
    return bits


def expand(terms, module):
    """Turn expression terms into single-bit nets."""
    nets = []
    for term in terms:
        if term[0] == "constant":
            nets.extend(("'" + bit, None) for bit in constant_bits(term[1]))
            continue
        _, name, selected = term
        if selected is None:
            declared = module.ranges.get(name)
            if declared is None:
                nets.append((name, None))
                continue
            selected = declared
        high, low = selected
        step = -1 if high >= low else 1
        nets.extend((name, bit) for bit in range(high, low + step, step))
    return nets


def read_liberty_directions(paths):
    """Take the pin directions of every cell in Liberty files."""
    directions = {}
    group = re.compile(
        r'\{|\}|\b(cell|pin|bus)\s*\(\s*"?([^")]*?)"?\s*\)|\bdirection\s*:\s*"?(\w+)"?|/\*.*?\*/', re.DOTALL)
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        stack = []
        pending = None
        for match in group.finditer(text):
            token = match.group()
            if token.startswith("/*"):
                continue
            if token == "{":
                stack.append(pending)
                pending = None
            elif token == "}":
                if not stack:
                    raise NetlistError(f"{path}: unbalanced braces")
                stack.pop()
            elif match.group(1):
                pending = (match.group(1), match.group(2))
            elif match.group(3):
                pins = [entry for entry in stack if entry and entry[0] in ("pin", "bus")]
                cells = [entry for entry in stack if entry and entry[0] == "cell"]
                if pins and cells:
                    directions.setdefault(cells[-1][1], {})[pins[-1][1]] = match.group(3)
    return directions


def read(path, top=None, liberty=()):
    """Read a netlist file and give its top module with every connection."""
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"{path}: not found")
    text = path.read_text(errors="replace")
    modules = Parser(text, str(path)).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")

    # Pick the top: the named module, or the one that nothing instantiates
    by_name = {module.name: module for module in modules}
    if top:
        if top not in by_name:
            raise NetlistError(f"{path}: no module {top}")
        chosen = by_name[top]
    else:
        used = {instance.master for module in modules for instance in module.instances.values()}
        tops = [module for module in modules if module.name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{path}: {len(tops)} top modules, name one")
        chosen = tops[0]

    # Directions of other masters: Liberty, then modules of the same file
    directions = read_liberty_directions(liberty)
    for module in modules:
        if module is not chosen:
            directions[module.name] = dict(module.directions)

    # Expand every connection to single bits
    for instance in chosen.instances.values():
        for pin, terms in instance.pins.items():
            instance.pins[pin] = expand(terms, chosen)
    assigns = []
    for target, source in chosen.assigns:
        targets = expand(target, chosen)
        sources = expand(source, chosen)
        if len(targets) != len(sources):
            raise NetlistError(f"{path}: assign of {len(sources)} bits to {len(targets)}")
        assigns.extend(zip(targets, sources))
    chosen.assigns = assigns
    return Netlist(chosen, directions)
