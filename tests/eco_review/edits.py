# Bad inputs made from the netlist and layout by edit files

import re

from design import INSTANCE, Netlist, plain
from simulation import CheckError, require_file, say

# connect A PIN to B PIN | connect A PIN to port NAME | swap A PIN with B PIN
# reroute A PIN to B PIN (every load of A's net) | resize A to CELL
# place A at X Y (layout)
# expect CHECK (a check that must fail) | keep CHECK (a check that must still pass)
# revision VALUE (the revision that the edited netlist must read)
# revision flip MASK (the RTL's revision with the MASK bits inverted)
VERBS = ("connect", "swap", "reroute", "resize", "place", "expect", "keep", "revision")


def read_edit(path):
    lines = []
    for number, line in enumerate(require_file(path, "edit").read_text().splitlines(), 1):
        words = line.split()
        if not words or line.lstrip().startswith("#"):
            continue
        if words[0] not in VERBS:
            raise CheckError(f"{path}:{number}: unknown edit '{line.strip()}'")
        lines.append(words)
    if not any(words[0] in ("expect", "keep") for words in lines):
        raise CheckError(f"{path} names no check that must fail or pass")
    return lines


def expected_outcomes(lines):
    """Give {check: outcome} for the checks that an edit names, False where it must fail."""
    return {words[1]: words[0] == "keep" for words in lines if words[0] in ("expect", "keep")}


def edit_netlist(text, module, directions, lines):
    """Give the netlist text with the connect, swap and reroute lines applied."""
    netlist = Netlist(text, module, directions)
    changes = {}
    created = 0

    def net_of(name, pin):
        nonlocal created
        if name not in netlist.cells:
            raise CheckError(f"edit names no instance {name}")
        net = netlist.net(name, pin)
        if net is None:
            created += 1
            net = f"eco_edit_net_{created}"
            changes[(name, pin)] = net
            netlist.pins[name][pin] = net
        return net

    for words in lines:
        verb = words[0]
        if verb == "connect" and words[3:5] == ["to", "port"]:
            changes[(words[1], words[2])] = words[5]
        elif verb == "connect":
            changes[(words[1], words[2])] = net_of(words[4], words[5])
        elif verb == "swap":
            first, second = net_of(words[1], words[2]), net_of(words[4], words[5])
            for name, pin in netlist.loads.get(first, []):
                changes[(name, pin)] = second
            for name, pin in netlist.loads.get(second, []):
                changes[(name, pin)] = first
        elif verb == "reroute":
            source, target = net_of(words[1], words[2]), net_of(words[4], words[5])
            for name, pin in netlist.loads.get(source, []):
                changes[(name, pin)] = target
    resized = {words[1]: words[3] for words in lines if words[0] == "resize"}
    if not changes and not resized:
        return text
    say(f"edit: {len(changes)} pin connections changed, {len(resized)} cells resized")

    # Rewrite the blocks of the changed instances
    by_instance = {}
    for (name, pin), net in changes.items():
        by_instance.setdefault(name, {})[pin] = net
    pieces = []
    last = 0
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2))
        if name not in by_instance and name not in resized:
            continue
        block = match.group(0)
        if name in resized:
            block = block.replace(match.group(1), resized.pop(name), 1)
        for pin, net in by_instance.pop(name, {}).items():
            escaped = net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else f"\\{net} "
            replaced, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({escaped})", block)
            if count == 0:
                head = block[:block.rindex(")")].rstrip()
                separator = "" if head.endswith("(") else ","
                replaced = head + f"{separator}\n    .{pin}({escaped}))" + block[block.rindex(")") + 1:]
            block = replaced
        pieces.append(text[last:match.start()])
        pieces.append(block)
        last = match.end()
    if by_instance or resized:
        raise CheckError(f"edit names instances not in the netlist: {sorted(by_instance) + sorted(resized)}")
    pieces.append(text[last:])
    return "".join(pieces)


def edit_placements(placements, lines):
    """Give a copy of the DEF placements with the place lines applied."""
    moved = dict(placements)
    for words in lines:
        if words[0] != "place":
            continue
        name = words[1]
        if name not in moved:
            raise CheckError(f"edit places no component {name}")
        cell, _, _, orientation, status = moved[name]
        moved[name] = (cell, float(words[3]), float(words[4]), orientation, status)
        say(f"edit: {name} placed at ({words[3]}, {words[4]}) um")
    return moved
