#!/usr/bin/env python3
"""Wires and vias that a change moved, by layer"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def read_lef_vias(paths):
    layers = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = []
            elif name and words[:1] == ["LAYER"]:
                layers[name].append(words[1])
            elif name and words[:1] == ["END"]:
                name = None
    return layers


def read_def(path, via_layers):
    """Return the cells with their masters, places and orientations, and
    each net's pins and routed shapes."""
    text = Path(path).read_text()
    via_layers = dict(via_layers)
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (vias.group(1).split(";") if vias else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        via_layers[match.group(1)] = list(found.groups()) if found else sorted(set(re.findall(r"\+ RECT (\S+)", entry)))

    cells = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise ValueError(f"{path}: no COMPONENTS section")
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if match:
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            cells[match.group(1)] = (match.group(2), place.groups() if place else None)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        head = body.split("+")[0]
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        shapes = set()
        for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", body)[1:]:
            statement = statement.split("+")[0]
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            points = []
            rest = []
            index = 1
            last = None
            while index < len(words):
                if words[index] == "(":
                    values = words[index + 1:words.index(")", index)]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if len(values) > 1 and values[1] == "*" else int(values[1])
                    last = (x, y)
                    points.append(last)
                    index = words.index(")", index) + 1
                else:
                    rest.append(words[index])
                    index += 1
            via = next((word for word in rest if word in via_layers), None)
            if len(points) >= 2:
                shapes.add(("wire", layer, tuple(points[:2])))
            if via:
                shapes.add(("via", via, points[-1]))
            elif len(points) == 1 and rest and rest[0] == "RECT":
                shapes.add(("patch", layer, points[0]))
        nets[match.group(1)] = (pins, shapes)
    return cells, nets, via_layers


def layers_of(shape, via_layers):
    kind, name, _ = shape
    if kind == "via":
        return [layer for layer in via_layers.get(name, [name]) if layer.startswith("V")]
    return [name]


def main():
    parser = argparse.ArgumentParser(description="Compare the routing of a changed DEF with its base.")
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("--changed", required=True, help="DEF after the change")
    parser.add_argument("--lefs", default="", help="LEF files with the technology's vias")
    arguments = parser.parse_args()

    lef_vias = read_lef_vias(arguments.lefs.split())
    print(f"reading {arguments.base}")
    base_cells, base_nets, via_layers = read_def(arguments.base, lef_vias)
    print(f"reading {arguments.changed}")
    cells, nets, changed_vias = read_def(arguments.changed, lef_vias)
    via_layers.update(changed_vias)

    moved = sorted(name for name in set(base_cells) | set(cells) if base_cells.get(name) != cells.get(name))
    print(f"cells: {len(cells)}, {len(moved)} new, removed, resized or moved")

    added = defaultdict(int)
    removed = defaultdict(int)
    nets_by_layer = defaultdict(set)
    rewired = []
    for name in sorted(set(base_nets) | set(nets)):
        base_pins, base_shapes = base_nets.get(name, (frozenset(), set()))
        pins, shapes = nets.get(name, (frozenset(), set()))
        if pins != base_pins:
            rewired.append(name)
        for shape in shapes - base_shapes:
            for layer in layers_of(shape, via_layers):
                added[layer] += 1
                nets_by_layer[layer].add(name)
        for shape in base_shapes - shapes:
            for layer in layers_of(shape, via_layers):
                removed[layer] += 1
                nets_by_layer[layer].add(name)
    new_nets = sorted(set(nets) - set(base_nets))
    print(f"nets: {len(nets)}, {len(rewired)} with other pins, {len(new_nets)} new")
    for name in rewired:
        print(f"  net {name}")

    touched = sorted(nets_by_layer, key=lambda layer: (layer[0] != "M", int(re.sub(r"\D", "", layer) or 0), layer))
    print(f"{'layer':8} {'nets':>5} {'added':>6} {'removed':>8}")
    for layer in touched:
        print(f"{layer:8} {len(nets_by_layer[layer]):5d} {added[layer]:6d} {removed[layer]:8d}")
    print(f"layers changed: {' '.join(touched) if touched else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
