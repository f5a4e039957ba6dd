#!/usr/bin/env python3
# Hold cells of a routed netlist by class

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

NETWORK_INPUTS = ["noc_rd_credit", "noc_wr_credit", "noc_rsp_valid", "noc_rsp_tag*", "noc_rsp_data*"]
FABRIC_INPUTS = ["reg_*", "fab_q*"]
HOLD_NAMES = re.compile(r"^(hold\d+|eco_hold_\d+)$")
REGISTER_MASTERS = ("SDF", "DFF", "DHL", "DLL", "ICG")


def say(message):
    print(f"hold_cells: {message}", flush=True)


def read_directions(lef_paths):
    """Map each macro of the LEFs to the directions of its pins."""
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions


def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Give the module's ports by direction and its instances with their pins."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    concatenation = re.compile(r"^\{(.*)\}$", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"\w+\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", statement, re.S)
            for name in match.group(4).split(","):
                name = strip_name(name)
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head in ("wire", "assign", "reg", "supply0", "supply1"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, pins = match.group(1), strip_name(match.group(2)), match.group(3)
        connected = {}
        for pin, net in connection.findall(pins):
            whole = concatenation.match(net)
            if whole:
                # Split a bus, most significant bit first
                bits = [strip_name(part) for part in whole.group(1).split(",")]
                for index, bit in enumerate(bits):
                    connected[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                connected[pin] = strip_name(net)
        instances[name] = (master, connected)
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description="Count the hold cells of a routed netlist by the input or logic they delay")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", required=True, help="cell, macro and block LEFs, separated by spaces")
    parser.add_argument("--power", help="instance power table (instance, cell, ..., total_w)")
    parser.add_argument("--details", help="write one line for each hold cell to this file")
    arguments = parser.parse_args()

    # Read the views and the netlist
    say(f"reading {len(arguments.lefs.split())} LEFs")
    directions = read_directions(arguments.lefs.split())
    say(f"reading {arguments.netlist}")
    ports, instances = read_netlist(arguments.netlist)
    say(f"{len(ports)} port bits, {len(instances)} instances")

    # Index each net's driver and loads
    drivers = {}
    loads = defaultdict(list)
    unknown = set()
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
        elif direction == "output":
            loads[name].append(("port", name))
    for name, (master, pins) in instances.items():
        if master not in directions:
            unknown.add(master)
            continue
        for pin, net in pins.items():
            kind = directions[master].get(pin)
            if kind == "OUTPUT":
                drivers[net] = ("pin", name, pin)
            elif kind == "INPUT":
                loads[net].append(("pin", name, pin))
    if unknown:
        say(f"error: no LEF for {', '.join(sorted(unknown))}")
        return 1

    # The kit's hold cells (HB1xp67 to HB4xp67) are buffers too. Left out,
    # the second cell of a chain was traced to the first and counted as
    # internal, and the first served "logic".
    def is_buffer(name):
        master = instances[name][0]
        return master.startswith(("BUF", "HB")) and "A" in instances[name][1] and "Y" in instances[name][1]

    # Walk up through buffers to the port or cell that drives a net
    def source(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return ("undriven", net)
            if driver[0] == "port":
                return driver
            if not is_buffer(driver[1]):
                return driver
            net = instances[driver[1]][1]["A"]
        return ("deep", net)

    # Walk down through buffers to the pins that a net serves
    def endpoints(net):
        found = []
        queue = [net]
        while queue:
            for load in loads.get(queue.pop(), []):
                if load[0] == "pin" and is_buffer(load[1]):
                    queue.append(instances[load[1]][1]["Y"])
                else:
                    found.append(load)
        return found

    def endpoint_kind(load):
        if load[0] == "port":
            return "output port"
        master = instances[load[1]][0]
        if master.startswith(REGISTER_MASTERS):
            return "register"
        if master == "mdc_quadrant":
            return "partition pin"
        if master.startswith("fake"):
            return "SRAM pin"
        return "logic"

    # Find the input ports within a few gates above a cell, through logic
    # alone, so that a hold cell behind a gate on an input's way counts for
    # that input
    def ports_above(name, depth=6):
        found = set()
        queue = [(name, 0)]
        seen = set()
        while queue:
            current, level = queue.pop()
            if current in seen or level > depth:
                continue
            seen.add(current)
            master, pins = instances[current]
            if master.startswith(REGISTER_MASTERS) or master == "mdc_quadrant" or master.startswith("fake"):
                continue
            for pin, net in pins.items():
                if directions[master].get(pin) != "INPUT":
                    continue
                driver = drivers.get(net)
                if driver is None:
                    continue
                if driver[0] == "port":
                    found.add(driver[1])
                else:
                    queue.append((driver[1], level + 1))
        return found

    def port_class(name):
        bus = name.split("[")[0]
        if any(fnmatch.fnmatchcase(bus, pattern) for pattern in NETWORK_INPUTS):
            return "network inputs"
        if any(fnmatch.fnmatchcase(bus, pattern) for pattern in FABRIC_INPUTS):
            return "fabric inputs"
        return "other inputs"

    # Classify every hold cell by its source and the ends it serves
    hold = sorted(name for name in instances if HOLD_NAMES.match(name))
    say(f"{len(hold)} hold cells")
    classes = {}
    ends_by_class = defaultdict(Counter)
    origin_by_class = defaultdict(Counter)
    chains = defaultdict(Counter)
    through_logic = Counter()
    details = []
    for name in hold:
        start = source(instances[name][1]["A"])
        if start[0] == "port":
            kind = port_class(start[1])
            chains[kind][start[1]] += 1
            origin = start[1]
        elif start[0] == "pin":
            kind = "internal"
            origin = f"{start[1]}/{start[2]}"
            reached = sorted(ports_above(start[1]))
            kinds = {port_class(port) for port in reached}
            for wanted in ("network inputs", "fabric inputs"):
                if wanted in kinds:
                    kind = wanted
                    port = next(port for port in reached if port_class(port) == wanted)
                    chains[kind][port] += 1
                    origin = f"{port} through {start[1]}"
                    through_logic[kind] += 1
                    break
        else:
            kind = "unresolved"
            origin = start[1]
        classes[name] = kind
        served = endpoints(instances[name][1]["Y"])
        for load in served:
            ends_by_class[kind][endpoint_kind(load)] += 1
        stage = "routed ECO" if name.startswith("eco_hold_") else "clock tree and global route"
        origin_by_class[kind][stage] += 1
        first = served[0] if served else ("none", "")
        details.append(f"{name}\t{instances[name][0]}\t{kind}\t{stage}\t{origin}\t{'/'.join(first[1:])}")

    # Add up the power of each class
    power = {}
    total_power = None
    if arguments.power:
        say(f"reading {arguments.power}")
        table = {}
        with open(arguments.power) as file:
            header = file.readline().rstrip("\n").split("\t")
            column = header.index("total_w")
            for line in file:
                fields = line.rstrip("\n").split("\t")
                table[fields[0]] = float(fields[column])
        total_power = sum(table.values())
        missing = [name for name in hold if name not in table]
        if missing:
            say(f"error: {len(missing)} hold cells are not in the power table, {missing[:3]}")
            return 1
        for name, kind in classes.items():
            power[kind] = power.get(kind, 0.0) + table[name]

    # Print the table
    order = ["network inputs", "fabric inputs", "other inputs", "internal", "unresolved"]
    print(f"{'class':16} {'cells':>6} {'ports':>6} {'most a port':>11} {'ECO':>5} {'power uW':>9}  ends served")
    for kind in order + ["all"]:
        members = [name for name, value in classes.items() if kind in ("all", value)]
        if not members and kind != "all":
            continue
        ported = [chains[kind]] if kind != "all" else list(chains.values())
        port_count = sum(len(counter) for counter in ported)
        most = max((max(counter.values()) for counter in ported if counter), default=0)
        eco = sum(1 for name in members if name.startswith("eco_hold_"))
        watts = sum(power.get(value, 0.0) for value in order) if kind == "all" else power.get(kind, 0.0)
        shown = f"{watts * 1e6:9.1f}" if power else f"{'-':>9}"
        ends = ", ".join(f"{count} {end}" for end, count in ends_by_class[kind].most_common()) if kind != "all" else ""
        print(f"{kind:16} {len(members):6d} {port_count:6d} {most:11d} {eco:5d} {shown}  {ends}")
    if total_power:
        share = 100.0 * sum(power.values()) / total_power
        say(f"hold cells draw {sum(power.values()) * 1e6:.1f} uW of {total_power * 1e3:.2f} mW in the table ({share:.2f}%)")
    for kind, count in through_logic.items():
        say(f"{kind}: {count} of the hold cells stand behind a gate on the input's way")
    for kind in ("network inputs", "fabric inputs"):
        if chains[kind]:
            spread = Counter(chains[kind].values())
            say(f"{kind}: ports by hold cells on the way in: "
                + ", ".join(f"{count} ports x {cells}" for cells, count in sorted(spread.items())))

    if arguments.details:
        Path(arguments.details).write_text("\n".join(details) + "\n")
        say(f"wrote {arguments.details}")
    if classes and all(value == "unresolved" for value in classes.values()):
        say("error: no hold cell could be traced")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
