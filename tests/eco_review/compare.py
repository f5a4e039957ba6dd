#!/usr/bin/env python3
# Spare and revision cells of two builds of the top

import argparse
import math
import sys
from pathlib import Path

sys.dont_write_bytecode = True
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "common"))
sys.path.insert(0, str(HERE))
from design import Netlist, read_def, read_lef_directions, read_text
from edits import edit_placements, read_edit
from simulation import finish, main_guard, say


def wanted(name):
    return name.startswith("spare_") or name.startswith("g_revision")


def build_view(netlist_path, def_path, directions):
    netlist = Netlist(read_text(netlist_path), "blackcap_mdc", directions)
    placements, _ = read_def(def_path, wanted)
    cells = {name: cell for name, cell in netlist.cells.items() if wanted(name)}

    # Name each pin's connection by its driver, since net names change between runs
    wiring = {}
    for name in cells:
        for pin, net in netlist.pins[name].items():
            if pin in ("CLK", "SE", "SI") or netlist.direction(name, pin) != "input":
                continue
            wiring[(name, pin)] = netlist.driver.get(net, ("none", ""))[0]
    return cells, placements, wiring


def run():
    parser = argparse.ArgumentParser(description="Compare the spare and revision cells of two builds.")
    parser.add_argument("--reference-netlist", required=True)
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--tolerance", type=float, default=0.0, help="um a cell may move")
    parser.add_argument("--edit", help="edit file whose place lines move cells of the second build")
    args = parser.parse_args()

    directions = read_lef_directions(args.lefs.split())
    say(f"reference: {args.reference_netlist}, {args.reference_def}")
    reference = build_view(args.reference_netlist, args.reference_def, directions)
    say(f"compared: {args.netlist}, {args.def_path}")
    compared = build_view(args.netlist, args.def_path, directions)
    if args.edit:
        compared = (compared[0], edit_placements(compared[1], read_edit(args.edit)), compared[2])
    passed = failed = 0

    def record(name, ok, detail, lines=()):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        say(f"{'PASS' if ok else 'FAIL'} {name}: {detail}" + "".join(f"\n     {line}" for line in list(lines)[:10]))

    # Same cells of the same kit names
    names = set(reference[0]) | set(compared[0])
    only = sorted(name for name in names if (name in reference[0]) != (name in compared[0]))
    masters = sorted(f"{name}: {reference[0][name]} and {compared[0][name]}" for name in names
                     if name in reference[0] and name in compared[0] and reference[0][name] != compared[0][name])
    record("same-cells", not only and not masters,
           f"{len(reference[0])} and {len(compared[0])} cells, {len(only)} in one build alone, "
           f"{len(masters)} of another size", only + masters)

    # Same places
    moved = []
    largest = 0.0
    for name in sorted(set(reference[1]) & set(compared[1])):
        first, second = reference[1][name], compared[1][name]
        if first[1] is None or second[1] is None:
            moved.append(f"{name} unplaced in a build")
            continue
        distance = math.dist(first[1:3], second[1:3])
        largest = max(largest, distance)
        if distance > args.tolerance:
            moved.append(f"{name} ({first[1]:.3f}, {first[2]:.3f}) and ({second[1]:.3f}, {second[2]:.3f})")
    record("same-places", not moved, f"{len(moved)} cells moved more than {args.tolerance} um, largest {largest:.2f} um",
           moved)

    # Same drivers on the inputs
    keys = set(reference[2]) | set(compared[2])
    rewired = sorted(f"{name}.{pin}: {reference[2].get((name, pin))} and {compared[2].get((name, pin))}"
                     for name, pin in keys if reference[2].get((name, pin)) != compared[2].get((name, pin)))
    record("same-wiring", not rewired, f"{len(rewired)} of {len(keys)} inputs driven otherwise", rewired)
    finish(passed, failed)


if __name__ == "__main__":
    main_guard(run)
