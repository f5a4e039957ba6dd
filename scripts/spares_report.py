#!/usr/bin/env python3
"""Spare cell groups of a placed level"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from change_lists import ChangeLists  # noqa: E402
from revision_ties import OUTPUT_PINS, read_netlist  # noqa: E402

SPARE = re.compile(r"spare_(\d+)_(\w+?)_(\d+)$")
TIE = re.compile(r"spare_(\d+)_tie_(\d+)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PORT_BUFFER = re.compile(r"(input|output)\d+$")


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        master = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    places = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line.strip())
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_mix(settings):
    text = Path(settings).read_text()
    block = re.search(r"set spares\(mix\)\s*\{([^}]*)\}", text)
    if not block:
        sys.exit(f"spares_report: no spares(mix) in {settings}")
    words = block.group(1).split()
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}


def apply_edit(path, cells, loads, drivers):
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "remove" and len(words) == 2:
            master, pins = cells.pop(words[1])
            for pin, net in pins.items():
                if (words[1], pin) in loads.get(net, []):
                    loads[net].remove((words[1], pin))
        elif words[0] == "connect" and len(words) == 4:
            name, pin, net = words[1:]
            master, pins = cells[name]
            old = pins.get(pin)
            if old and (name, pin) in loads.get(old, []):
                loads[old].remove((name, pin))
            pins[pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        else:
            sys.exit(f"spares_report: {path}: cannot read '{line}'")
        print(f"spares_report: edit applied: {line.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", required=True, help="cell LEF files, space separated")
    parser.add_argument("--settings", default="flow/blackcap_mdc.cfg.tcl")
    parser.add_argument("--edit", help="changes applied to the netlist first (a bad input)")
    parser.add_argument("--eco-lists", nargs="*", default=[], help="change lists applied to the top")
    args = parser.parse_args()

    mix = read_mix(args.settings)
    sizes = read_sizes(args.lefs.split())
    places = read_def(args.def_file)
    cells, loads, drivers = read_netlist(args.netlist)
    print(f"spares_report: {len(places)} placed cells in {args.def_file}, {len(cells)} cells in {args.netlist}")
    if args.edit:
        apply_edit(args.edit, cells, loads, drivers)
    lists = ChangeLists(args.eco_lists)
    print(f"spares_report: {len(lists.moves)} pin moves from {len(args.eco_lists)} change lists "
          f"{' '.join(args.eco_lists)}")

    # Sort the spares into groups
    groups = defaultdict(list)
    ties = defaultdict(list)
    for name, (master, _) in cells.items():
        match = TIE.match(name)
        if match:
            ties[int(match.group(1))].append(name)
            continue
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))].append(name)
    problems = []
    if not groups:
        problems.append("no spare cells in the netlist")

    def tied(net):
        driver = drivers.get(net)
        return driver is not None and TIE.match(driver[0]) is not None

    # Compare the spares that the change lists use with the netlist
    def net_of(name, pin):
        return cells[name][1].get(pin)

    used, changes = lists.judge(net_of, drivers.get, lambda net: loads.get(net, []),
                                lambda name, pin: pin in OUTPUT_PINS)
    problems += changes

    # Check each group's mix and connections
    expected = Counter({master: count for master, count in mix.items()})
    total_area = 0.0
    centres = {}
    for group in sorted(groups):
        found = Counter(cells[name][0] for name in groups[group])
        if found != expected:
            missing = expected - found
            extra = found - expected
            problems.append(f"group {group}: mix differs (missing {dict(missing)}, extra {dict(extra)})")
        xs, ys = [], []
        for name in groups[group] + ties[group]:
            master, pins = cells[name]
            width, height = sizes.get(master, (0.0, 0.0))
            total_area += width * height
            if name not in places:
                problems.append(f"{name} is not placed")
                continue
            xs.append(places[name][1] + width / 2)
            ys.append(places[name][2] + height / 2)
        if xs:
            centres[group] = (sum(xs) / len(xs), sum(ys) / len(ys))
        for name in groups[group]:
            master, pins = cells[name]
            flop = master.startswith("SDF")
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    stray = [load for load in loads.get(net, []) if not lists.takes(load, name, pin, net)]
                    if not flop and stray:
                        problems.append(f"{name}/{pin} drives {len(stray)} loads")
                elif flop and pin in ("CLK", "SI", "SE"):
                    if tied(net):
                        problems.append(f"{name}/{pin} is tied")
                elif lists.moved(name, pin):
                    continue
                elif not tied(net):
                    problems.append(f"{name}/{pin} is not on a tie cell of the spares")
            if flop:
                for pin in ("CLK", "SI", "SE", "QN"):
                    if pin not in pins:
                        problems.append(f"{name}/{pin} is unconnected")

    # Measure the distance from each top cell to its nearest group, apart
    # for the port buffers at the die's edges
    worst = (0.0, None)
    worst_logic = (0.0, None)
    counted = 0
    for name, (master, x, y) in places.items():
        if SPARE.match(name) or TIE.match(name) or master.startswith(PHYSICAL) or master not in sizes:
            continue
        width, height = sizes[master]
        if width * height > 50.0:
            continue
        counted += 1
        point = (x + width / 2, y + height / 2)
        nearest = min((math.dist(point, centre) for centre in centres.values()), default=math.inf)
        if nearest > worst[0]:
            worst = (nearest, name, point)
        if nearest > worst_logic[0] and not PORT_BUFFER.match(name):
            worst_logic = (nearest, name, point)

    cell_count = sum(len(names) for names in groups.values()) + sum(len(names) for names in ties.values())
    print(f"spares_report: {len(groups)} groups, {cell_count} cells "
          f"({sum(len(names) for names in ties.values())} input ties), {total_area:.1f} um2")
    print("spares_report: mix of each group: " + ", ".join(f"{count} {master}" for master, count in mix.items()))
    for group in sorted(centres):
        print(f"spares_report: group {group} at {centres[group][0]:.1f} {centres[group][1]:.1f}")
    for label, (distance, name, *point) in (("any top cell", worst), ("a cell other than a port buffer", worst_logic)):
        if name:
            print(f"spares_report: {counted} top cells, largest distance from {label} to a group {distance:.1f} um "
                  f"({name} at {point[0][0]:.1f} {point[0][1]:.1f})")
    in_use = 0
    for name, outputs in sorted(used.items()):
        driven = ", ".join(f"{pin} {net} ({len(pin_loads)} loads)" for pin, (net, pin_loads) in outputs.items()
                           if pin_loads)
        in_use += bool(driven)
        state = f"in use, drives {driven}" if driven else "named by a change list, drives nothing"
        print(f"spares_report: {name} {cells[name][0]} {state}")
    print(f"spares_report: {in_use} of {len(used)} spares that the change lists name are in use")
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if len(problems) > 40:
        print(f"FAIL ... {len(problems) - 40} more")
    print(f"spares_report: {'FAIL' if problems else 'pass'}, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
