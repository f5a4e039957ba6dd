# Netlist, LEF and DEF readers for the ECO review

import re
from pathlib import Path

from simulation import CheckError, require_file

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)


def plain(name):
    """Give an escaped Verilog name as the name itself."""
    return name.strip().lstrip("\\").strip()


def base_cell(cell):
    """Give a kit cell without its threshold suffix (SDFHx1 for SDFHx1_ASAP7_75t_SL)."""
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def read_lef_directions(paths):
    """Give {macro: {pin: direction}} from LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in require_file(path, "LEF").read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def read_lef_sizes(paths):
    """Give {macro: (width, height)} in microns."""
    sizes = {}
    for path in paths:
        macro = None
        for line in require_file(path, "LEF").read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Netlist:
    """One module of a flat gate netlist: instances, their pins and the nets between them."""

    def __init__(self, text, module, directions):
        start = re.search(rf"^module\s+{module}\b", text, re.M)
        if not start:
            raise CheckError(f"netlist does not define {module}")
        body = text[start.start():text.index("endmodule", start.start())]
        self.module = module
        self.directions = directions
        self.ports = {}
        for direction, _, high, low, names in PORT.findall(body):
            for name in names.split(","):
                name = plain(name)
                if high:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        self.pins = {}
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = plain(name)
            self.cells[name] = cell
            connections = {}
            for pin, nets in PIN.findall(pins):
                text_nets = nets.strip()
                if text_nets.startswith("{"):
                    parts = [plain(part) for part in text_nets[1:-1].split(",")]
                    for offset, net in enumerate(parts):
                        connections[f"{pin}[{len(parts) - 1 - offset}]"] = net
                elif text_nets:
                    connections[pin] = plain(text_nets)
            self.pins[name] = connections
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, connections in self.pins.items():
            for pin, net in connections.items():
                if self.direction(name, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))

    def direction(self, name, pin):
        cell = self.cells[name]
        table = self.directions.get(cell)
        if table is None:
            raise CheckError(f"no pin directions for cell {cell} of {name}")
        bare = pin.split("[")[0]
        if pin in table:
            return table[pin]
        if bare in table:
            return table[bare]
        raise CheckError(f"cell {cell} has no pin {pin} ({name})")

    def net(self, name, pin):
        return self.pins.get(name, {}).get(pin)


# Cell classes that scan and clock traces pass
def is_flop(cell):
    return base_cell(cell).startswith(("SDFH", "SDFL", "DFF", "ASYNC_DFF"))


def is_scan_flop(cell):
    return base_cell(cell).startswith(("SDFH", "SDFL"))


def is_latch(cell):
    return base_cell(cell).startswith(("DLL", "DHL"))


def is_inverter(cell):
    return base_cell(cell).startswith(("INV", "CKINVDC"))


def is_buffer(cell):
    return base_cell(cell).startswith(("BUF", "HB"))


def trace_back(netlist, net, limit=64):
    """Follow a net back through buffers and inverters and give (driver, inversions, cells passed)."""
    inversions = 0
    passed = []
    for _ in range(limit):
        driver = netlist.driver.get(net)
        if driver is None:
            return None, inversions, passed
        name, pin = driver
        if name == "port":
            return driver, inversions, passed
        cell = netlist.cells[name]
        if is_buffer(cell) or is_inverter(cell):
            inversions += is_inverter(cell)
            passed.append(name)
            net = netlist.net(name, "A")
            continue
        return driver, inversions, passed
    return None, inversions, passed


def read_def(path, wanted):
    """Give the placements and the nets of the components that wanted(name) picks.

    Placements are {name: (cell, x, y, orientation, status)} in microns, nets
    {net: [(component, pin)]} for every net that touches a picked component.
    """
    text = require_file(path, "DEF").read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    placements = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        name = match.group(1).replace("\\", "")
        if not wanted(name):
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        if place:
            placements[name] = (match.group(2), int(place.group(2)) / scale, int(place.group(3)) / scale,
                                place.group(4), place.group(1))
        else:
            placements[name] = (match.group(2), None, None, None, "UNPLACED")
    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no NETS")
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section.group(1), re.S | re.M):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        connections = [(component.replace("\\", ""), pin) for component, pin in connections]
        if any(wanted(component) for component, _ in connections):
            nets[match.group(1).replace("\\", "")] = connections
    return placements, nets


def read_text(path):
    return Path(require_file(path, "file")).read_text(errors="replace")
