# Netlist and layout checks of the spare groups and the revision ties

import math
import re
from collections import Counter, defaultdict

from design import base_cell, is_buffer, is_flop, is_inverter, is_latch, is_scan_flop, plain, trace_back

GROUP_MIX = {
    "SDFHx1": 1, "NAND2x1": 2, "NOR2x1": 2, "INVx1": 2, "BUFx2": 2, "AO22x1": 2, "AOI22x1": 2,
    "OAI22x1": 2, "XOR2x1": 1, "TIEHIx1": 1, "TIELOx1": 1 + 3,
}
INPUT_TIES = 3
TIE_FANOUT = 16
SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
REVISION = re.compile(r"^g_revision\[(\d+)\]\.u_tie\.u_(high|low)$")
REVISION_BITS = 4
TOP_CHAINS = range(36, 64)
LONGEST_CHAIN = 300


class Results:
    def __init__(self, say):
        self.say = say
        self.outcome = {}

    def record(self, name, passed, detail):
        self.outcome[name] = self.outcome.get(name, True) and passed
        self.say(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def spare_groups(netlist):
    groups = defaultdict(dict)
    for name, cell in netlist.cells.items():
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))][name] = cell
    return groups


def revision_cells(netlist):
    pairs = defaultdict(dict)
    for name, cell in netlist.cells.items():
        match = REVISION.match(name)
        if match:
            pairs[int(match.group(1))][match.group(2)] = (name, cell)
    return pairs


def input_pins(netlist, name):
    table = netlist.directions[netlist.cells[name]]
    return sorted(pin for pin, direction in table.items() if direction == "input")


def output_pins(netlist, name):
    table = netlist.directions[netlist.cells[name]]
    return sorted(pin for pin, direction in table.items() if direction == "output")


def check_groups(netlist, results):
    groups = spare_groups(netlist)
    if not groups:
        results.record("spare-mix", False, "no spare cell in the netlist")
        return groups

    # Count each group's cells by kit name and by given name
    wrong = []
    resized = []
    thresholds = Counter()
    for number, members in sorted(groups.items()):
        found = Counter(base_cell(cell) for cell in members.values())
        if found != Counter(GROUP_MIX):
            missing = Counter(GROUP_MIX) - found
            extra = found - Counter(GROUP_MIX)
            wrong.append(f"group {number} lacks {dict(missing)} and has {dict(extra)} beyond the mix")
        for name, cell in members.items():
            thresholds[cell.rsplit("_", 1)[-1]] += 1
            kind = SPARE.match(name).group(2)
            if kind != "tie" and kind != base_cell(cell).lower():
                resized.append(f"{name} is {cell}")
    results.say(f"spare groups: {len(groups)}, cells {sum(len(m) for m in groups.values())}, "
                f"thresholds {dict(thresholds)}")
    results.record("spare-mix", not wrong and not resized,
                   f"{len(groups)} groups; {len(wrong)} with another mix, {len(resized)} cells not at their size"
                   + "".join(f"\n     {line}" for line in (wrong + resized)[:12]))
    return groups


def check_changes(netlist, lists, results):
    """Check that each pin that a change list moves ends where the list puts it."""
    def net_of(name, pin):
        if name not in netlist.cells:
            raise KeyError(name)
        return netlist.net(name, pin)

    used, problems = lists.judge(net_of, netlist.driver.get, lambda net: netlist.loads.get(net, []),
                                 lambda name, pin: netlist.direction(name, pin) == "output")
    in_use = 0
    for name, outputs in sorted(used.items()):
        driven = ", ".join(f"{pin} {net} ({len(loads)} loads)" for pin, (net, loads) in outputs.items() if loads)
        in_use += bool(driven)
        state = f"in use, drives {driven}" if driven else "named by a change list, drives nothing"
        results.say(f"spare {name} {netlist.cells.get(name)} {state}")
    results.record("spare-changes", not problems,
                   f"{len(lists.moves)} pin moves, {in_use} of {len(used)} spares that the change lists name in use, "
                   f"{len(problems)} pins not where a list puts them"
                   + "".join(f"\n     {line}" for line in problems[:12]))


def check_inputs_and_outputs(netlist, groups, results, lists):
    unconnected, foreign, crowded, outputs, ties_used = [], [], [], [], []
    for number, members in sorted(groups.items()):
        fanout = Counter()
        for name in sorted(members):
            kind = SPARE.match(name).group(2)
            if kind == "tie":
                continue
            pins = input_pins(netlist, name)
            if is_scan_flop(members[name]):
                pins = ["D"]
            for pin in pins:
                if lists.moved(name, pin):
                    continue
                net = netlist.net(name, pin)
                if net is None:
                    unconnected.append(f"{name}.{pin}")
                    continue
                driver = netlist.driver.get(net, ("none", ""))
                match = SPARE.match(driver[0])
                if not match or match.group(2) != "tie" or int(match.group(1)) != number \
                        or base_cell(netlist.cells[driver[0]]) != "TIELOx1":
                    foreign.append(f"{name}.{pin} on {net} from {driver[0]}.{driver[1]}")
                else:
                    fanout[driver[0]] += 1

            # Require open outputs on gates and spare ties
            if not is_scan_flop(members[name]):
                for pin in output_pins(netlist, name):
                    net = netlist.net(name, pin)
                    stray = [load for load in netlist.loads.get(net, []) if not lists.takes(load, name, pin, net)]
                    if net is not None and stray:
                        outputs.append(f"{name}.{pin} drives {stray[:3]}")
        for tie, count in fanout.items():
            if count > TIE_FANOUT:
                crowded.append(f"{tie} ties {count} inputs")
        ties_used.append(len(fanout))
    results.record("spare-inputs", not unconnected and not foreign and not crowded,
                   f"{len(unconnected)} open inputs, {len(foreign)} inputs off the group's ties, "
                   f"{len(crowded)} ties over {TIE_FANOUT} inputs; input ties used per group "
                   f"{min(ties_used)} to {max(ties_used)}"
                   + "".join(f"\n     {line}" for line in (unconnected + foreign + crowded)[:12]))
    results.record("spare-outputs", not outputs,
                   f"{len(outputs)} gate or tie outputs with loads"
                   + "".join(f"\n     {line}" for line in outputs[:12]))


def forward_sinks(netlist, net, limit=64):
    """Give the pins that a net reaches through buffers, inverters and latches."""
    sinks = []
    frontier = [net]
    seen = set()
    while frontier and len(seen) < 10 * limit:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            if name == "port":
                sinks.append(("port", pin))
                continue
            cell = netlist.cells[name]
            if is_buffer(cell) or is_inverter(cell):
                frontier.append(netlist.net(name, "Y"))
            elif is_latch(cell) and pin == "D":
                frontier.append(netlist.net(name, "Q"))
            else:
                sinks.append((name, pin))
    return [sink for sink in sinks if sink[1] is not None]


def check_flops(netlist, groups, results, lists):
    off_clock, off_enable, reaching = [], [], []
    clock_cells = Counter()
    for members in groups.values():
        for name, cell in sorted(members.items()):
            if not is_scan_flop(cell):
                continue

            # Trace the clock to core_clk through tree buffers and inverters alone
            driver, inversions, passed = trace_back(netlist, netlist.net(name, "CLK"))
            clock_cells[len(passed)] += 1
            if driver != ("port", "core_clk") or inversions % 2:
                off_clock.append(f"{name}.CLK from {driver} with {inversions} inversions")

            # Trace the scan enable to scan_en
            driver, inversions, _ = trace_back(netlist, netlist.net(name, "SE"))
            if driver != ("port", "scan_en") or inversions % 2:
                off_enable.append(f"{name}.SE from {driver} with {inversions} inversions")

            # Follow the output to scan inputs and scan outputs alone
            for sink, pin in forward_sinks(netlist, netlist.net(name, "QN")):
                if sink == "port" and pin.startswith("scan_out["):
                    continue
                if sink != "port" and is_scan_flop(netlist.cells[sink]) and pin == "SI":
                    continue
                if lists.moved(sink, pin):
                    continue
                reaching.append(f"{name}.QN reaches {sink}.{pin}")
    results.record("spare-clock", not off_clock,
                   f"{len(off_clock)} spare flops clocked other than from core_clk through buffers; "
                   f"tree cells passed {dict(sorted(clock_cells.items()))}"
                   + "".join(f"\n     {line}" for line in off_clock[:12]))
    results.record("spare-scan-enable", not off_enable,
                   f"{len(off_enable)} spare flops whose SE is not scan_en"
                   + "".join(f"\n     {line}" for line in off_enable[:12]))
    results.record("spare-fanout", not reaching,
                   f"{len(reaching)} spare flop outputs reach a pin other than a scan input or scan_out"
                   + "".join(f"\n     {line}" for line in reaching[:12]))


def trace_chains(netlist):
    """Trace every top chain from scan_out back to scan_in.

    Gives {port: {"flops": [names from scan_in], "latches": n, "inverted": parity,
    "after": {flop: inversions from its output to scan_out}, "start": driver}}.
    """
    chains = {}
    for port in range(64):
        net = f"scan_out[{port}]"
        flops, latches, inversions, after = [], 0, 0, {}
        start = None
        for _ in range(4000):
            driver = netlist.driver.get(net)
            if driver is None:
                start = ("open", net)
                break
            name, pin = driver
            if name == "port":
                start = driver
                break
            cell = netlist.cells[name]
            if is_inverter(cell) or is_buffer(cell):
                inversions += is_inverter(cell)
                net = netlist.net(name, "A")
            elif is_latch(cell):
                latches += 1
                net = netlist.net(name, "D")
            elif is_scan_flop(cell):
                after[name] = inversions
                flops.append(name)
                inversions += 1
                net = netlist.net(name, "SI")
            else:
                start = driver
                break
        flops.reverse()
        chains[port] = {"flops": flops, "latches": latches, "inverted": inversions % 2, "after": after,
                        "start": start}
    return chains


def read_claim(path):
    """Give the chain file's header lines and positions, keyed by scan port."""
    header = {}
    positions = defaultdict(dict)
    ports = {}
    for line in open(path):
        words = line.split()
        if len(words) == 7 and words[0] == "chain":
            port = int(re.search(r"\d+", words[2]).group(0))
            ports[int(words[1])] = port
            header[port] = (int(words[4]), int(words[5]), int(words[6]))
        elif len(words) == 6 and words[0].isdigit() and words[4] == "flop":
            positions[int(words[0])][int(words[1])] = words[2]
    by_port = {ports[chain]: [names[k] for k in sorted(names)] for chain, names in positions.items() if chain in ports}
    return header, by_port


def check_chains(netlist, groups, claim_path, results):
    chains = trace_chains(netlist)
    spares = {name for members in groups.values() for name, cell in members.items() if is_scan_flop(cell)}
    broken = [f"scan_out[{port}] traces back to {chain['start']}" for port, chain in chains.items()
              if port in TOP_CHAINS and chain["start"] != ("port", f"scan_in[{port}]")]
    long = [f"scan_out[{port}] {len(chain['flops'])} flops" for port, chain in chains.items()
            if len(chain["flops"]) > LONGEST_CHAIN]
    placed = Counter()
    for port in TOP_CHAINS:
        for name in chains[port]["flops"]:
            if name in spares:
                placed[port] += 1
    on_chain = sum(placed.values())
    lengths = [len(chains[port]["flops"]) for port in TOP_CHAINS]
    results.say(f"top chains: {min(lengths)} to {max(lengths)} flops, {on_chain} spare flops on "
                f"{len(placed)} of {len(TOP_CHAINS)} chains")
    results.record("chains", not broken and not long and on_chain == len(spares),
                   f"{len(broken)} top chains broken, {len(long)} over {LONGEST_CHAIN} flops, "
                   f"{len(spares) - on_chain} of {len(spares)} spare flops on no top chain"
                   + "".join(f"\n     {line}" for line in (broken + long)[:12]))

    # Compare the chain file with the stitching
    if claim_path:
        header, order = read_claim(claim_path)
        differ = []
        for port in TOP_CHAINS:
            chain = chains[port]
            traced = (len(chain["flops"]), chain["latches"], chain["inverted"])
            if header.get(port) != traced:
                differ.append(f"scan_in[{port}]: file {header.get(port)}, netlist {traced} (flops, latches, inverted)")
            listed = order.get(port, [])
            if listed and listed != chain["flops"]:
                first = next((k for k, (a, b) in enumerate(zip(listed, chain["flops"])) if a != b),
                             min(len(listed), len(chain["flops"])))
                differ.append(f"scan_in[{port}]: order differs from position {first}")
        claimed_spares = {name for names in order.values() for name in names if name in spares}
        results.record("chain-claim", not differ,
                       f"{len(differ)} differences between the chain file and the netlist; "
                       f"the file places {len(claimed_spares)} of {len(spares)} spare flops"
                       + "".join(f"\n     {line}" for line in differ[:12]))
    return chains


def check_revision(netlist, revision, results):
    pairs = revision_cells(netlist)
    problems = []
    value = 0
    endpoints = Counter()
    for bit in range(REVISION_BITS):
        pair = pairs.get(bit, {})
        if set(pair) != {"high", "low"} or base_cell(pair["high"][1]) != "TIEHIx1" \
                or base_cell(pair["low"][1]) != "TIELOx1":
            problems.append(f"bit {bit}: pair is {pair}")
            continue
        used = []
        for side, pin in (("high", "H"), ("low", "L")):
            net = netlist.net(pair[side][0], pin)
            if net is not None and netlist.loads.get(net):
                used.append((side, net))
        if len(used) != 1:
            problems.append(f"bit {bit}: {len(used)} cells of the pair drive loads")
            continue
        side, net = used[0]
        value |= (side == "high") << bit

        # Follow the bit to the registers behind it
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in netlist.loads.get(current, []):
                if name == "port":
                    endpoints[f"port {pin}"] += 1
                    continue
                cell = netlist.cells[name]
                if is_flop(cell) or is_latch(cell):
                    unit = name.split(".")[0] if "." in name else "top"
                    endpoints[f"{unit} {base_cell(cell)}.{pin}"] += 1
                    if pin != "D":
                        problems.append(f"bit {bit} reaches {name}.{pin}")
                elif cell == "mdc_quadrant" or not cell.endswith(("_R", "_L", "_SL")):
                    problems.append(f"bit {bit} reaches {cell} {name}.{pin}")
                else:
                    for out in output_pins(netlist, name):
                        if netlist.net(name, out):
                            frontier.append(netlist.net(name, out))
    results.say(f"revision bits reach: " + ", ".join(f"{key} x{count}" for key, count in sorted(endpoints.items())))
    if value != revision:
        problems.append(f"the ties give revision 0x{value:X}, expected 0x{revision:X}")
    results.record("revision-ties", not problems,
                   f"revision 0x{value:X} from {len(pairs)} pairs"
                   + "".join(f"\n     {line}" for line in problems[:12]))


def check_layout(netlist, groups, placements, nets, sizes, max_distance, results):
    # Measure the revision pairs
    pairs = revision_cells(netlist)
    far, figures = [], []
    for bit in range(REVISION_BITS):
        names = [pairs.get(bit, {}).get(side, (None,))[0] for side in ("high", "low")]
        places = [placements.get(name) for name in names]
        if None in places or any(place[1] is None for place in places):
            far.append(f"bit {bit}: a cell of the pair is not placed")
            continue
        centres = [(x + sizes[cell][0] / 2, y + sizes[cell][1] / 2) for cell, x, y, _, _ in places]
        distance = math.dist(*centres)
        figures.append(f"bit {bit} {distance:.2f} um")
        if distance > max_distance:
            far.append(f"bit {bit}: {names[0]} at ({places[0][1]:.3f}, {places[0][2]:.3f}) and {names[1]} at "
                       f"({places[1][1]:.3f}, {places[1][2]:.3f}), centres {distance:.2f} um apart")
    results.record("revision-distance", not far,
                   f"centre distances {', '.join(figures)}; limit {max_distance} um"
                   + "".join(f"\n     {line}" for line in far))

    # Compare the spares' layout wiring with the netlist
    spares = {name for members in groups.values() for name in members}
    missing = sorted(name for name in spares if name not in placements or placements[name][1] is None)
    statuses = Counter(placements[name][4] for name in spares if name in placements)
    pin_net = {}
    for net, connections in nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    differ = []
    for name in sorted(spares):
        if name not in netlist.cells:
            continue
        for pin in input_pins(netlist, name) + output_pins(netlist, name):
            layout = pin_net.get((name, pin))
            logical = netlist.net(name, pin)
            if logical is not None and not netlist.loads.get(logical) and netlist.driver.get(logical) == (name, pin):
                logical = None
            if layout is not None and len(nets[layout]) == 1:
                layout = None
            if (layout is None) != (logical is None) or (layout and plain(layout) != plain(logical)):
                differ.append(f"{name}.{pin}: layout {layout}, netlist {logical}")
    spread = []
    for number, members in groups.items():
        points = [placements[name][1:3] for name in members if name in placements and placements[name][1] is not None]
        if points:
            centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            spread.append((max(math.dist(centre, point) for point in points), number))
    spread.sort()
    results.say(f"spare placement: status {dict(statuses)}; group spread (largest distance of a cell from "
                f"its group's centre) {spread[0][0]:.1f} to {spread[-1][0]:.1f} um, widest group {spread[-1][1]}")
    results.record("spare-layout", not missing and not differ,
                   f"{len(missing)} spares not placed, {len(differ)} spare pins wired otherwise than in the netlist"
                   + "".join(f"\n     {line}" for line in (missing + differ)[:12]))
