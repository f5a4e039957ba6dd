#!/usr/bin/env python3
"""Revision tie cells in a netlist"""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "GCLK", "CON", "SN"}
FLOP_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG")


def read_package(path):
    text = Path(path).read_text()
    idcode = re.search(r"IDCODE_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)", text)
    lsb = re.search(r"REVISION_LSB\s*=\s*(\d+)", text)
    bits = re.search(r"REVISION_BITS\s*=\s*(\d+)", text)
    if not (idcode and lsb and bits):
        sys.exit(f"revision_ties: {path} lacks IDCODE_VALUE, REVISION_LSB or REVISION_BITS")
    value = int(idcode.group(1).replace("_", ""), 16)
    return value, int(lsb.group(1)), int(bits.group(1))


def read_netlist(path):
    cells = {}
    loads = defaultdict(list)
    drivers = {}
    statement = ""
    for line in Path(path).read_text().splitlines():
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text = statement.strip()
        statement = ""
        match = re.match(r"([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*;$", text)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if not net:
                continue
            net = net.lstrip("\\").strip()
            pins[pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        cells[name] = (master, pins)
    return cells, loads, drivers


def read_def_places(path):
    places = {}
    units = 1000
    for line in Path(path).read_text().splitlines():
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line.strip())
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*-\s+(\S+)\s+\S+\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def reached_registers(net, cells, loads, depth_limit):
    registers = set()
    seen = {net}
    frontier = [net]
    for _ in range(depth_limit):
        following = []
        for current in frontier:
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if master.startswith(FLOP_PREFIXES):
                    registers.add(name)
                    continue
                for out_pin, out_net in pins.items():
                    if out_pin in OUTPUT_PINS and out_net not in seen:
                        seen.add(out_net)
                        following.append(out_net)
        frontier = following
    return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--package", default="rtl/common/mdc_pkg.sv")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--max-distance", type=float, default=2.0, help="um between a bit's two tie cells")
    parser.add_argument("--readers", nargs="+", default=["u_tap_ctrl.", "u_reg_port."])
    parser.add_argument("--depth", type=int, default=16)
    args = parser.parse_args()

    value, lsb, width = read_package(args.package)
    revision = (value >> lsb) & ((1 << width) - 1)
    print(f"revision_ties: IDCODE 0x{value:08X}, revision field [{lsb + width - 1}:{lsb}] = 0x{revision:X}")
    cells, loads, _ = read_netlist(args.netlist)
    print(f"revision_ties: {len(cells)} cells read from {args.netlist}")
    places = read_def_places(args.def_file) if args.def_file else {}
    if args.def_file:
        print(f"revision_ties: {len(places)} placed cells read from {args.def_file}")

    failures = 0
    for index in range(width):
        expected = (revision >> index) & 1
        prefix = f"g_revision[{index}].u_tie"
        high = cells.get(f"{prefix}.u_high")
        low = cells.get(f"{prefix}.u_low")
        problems = []
        if not high or not high[0].startswith("TIEHI"):
            problems.append("no tie-high cell")
        if not low or not low[0].startswith("TIELO"):
            problems.append("no tie-low cell")
        if problems:
            print(f"FAIL bit {index}: {', '.join(problems)}")
            failures += 1
            continue
        high_net = high[1].get("H")
        low_net = low[1].get("L")
        high_loads = len(loads.get(high_net, [])) if high_net else 0
        low_loads = len(loads.get(low_net, [])) if low_net else 0
        driving, idle, idle_loads = (high_net, "u_low", low_loads) if expected else (low_net, "u_high", high_loads)
        driving_loads = high_loads if expected else low_loads
        if driving_loads == 0:
            problems.append(f"the tie for value {expected} drives nothing")
        if idle_loads:
            problems.append(f"{idle} drives {idle_loads} loads")
        registers = reached_registers(driving, cells, loads, args.depth) if driving_loads else set()
        for reader in args.readers:
            if not any(name.startswith(reader) for name in registers):
                problems.append(f"no register under {reader} reads the bit")
        distance = None
        if places:
            spots = [places.get(f"{prefix}.u_high"), places.get(f"{prefix}.u_low")]
            if None in spots:
                problems.append("a tie cell is not placed")
            else:
                distance = math.dist(*spots)
                if distance > args.max_distance:
                    problems.append(f"tie cells {distance:.2f} um apart")
        where = f", {distance:.2f} um apart" if distance is not None else ""
        if problems:
            print(f"FAIL bit {index} (value {expected}): {'; '.join(problems)}")
            failures += 1
        else:
            print(f"pass bit {index} (value {expected}): {driving_loads} loads, {len(registers)} registers{where}")
    print(f"revision_ties: {width - failures} of {width} bits pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
