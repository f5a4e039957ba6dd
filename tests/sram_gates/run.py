#!/usr/bin/env python3
# SRAM clock gates of a netlist

import argparse
import os
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as reader  # noqa: E402

# Clock pins of each macro and the enable that goes with each
MACROS = {
    "fakeregfile_128x64": {"wclk": "wen_in", "rclk": "ren_in"},
    "fakeram_256x128": {"clk": "ce_in"},
    "fakeram7_64x256": {"clk": "ce_in"},
}

# Macros and SRAM gates of each level. The top's partitions are black boxes
# in its own netlist, so only the top's own SRAMs count there.
EXPECTED = {"mdc_quadrant": (8, 16), "blackcap_mdc": (4, 5)}

KIT = r"_ASAP7_75t_(R|L|SL)$"
BUFFER = re.compile(r"^(BUFx|HB\d+x)\w*" + KIT)
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*" + KIT)
GATE = re.compile(r"^ICGx\w*" + KIT)
GATE_NAME = re.compile(r"(^|\.)u_(wr_gate|rd_gate|gate)\.u_icg$")


def short(master):
    return re.sub(KIT, "", master)


def trace(netlist, net):
    """Follow a net back through buffers, inverters and assigns to the
    driver that makes the signal. Give the driver, the cells passed and
    whether the signal arrives inverted."""
    passed = []
    inverted = False
    seen = set()
    while True:
        if net in seen:
            return ("loop", reader.format_net(net)), passed, inverted
        seen.add(net)
        driver, unknown = netlist.driver(net)
        if driver is None:
            pins = ", ".join(f"{instance.name}/{pin}" for instance, pin in unknown)
            note = f" (pins of unknown direction: {pins})" if pins else ""
            return ("undriven", reader.format_net(net) + note), passed, inverted
        if driver[0] == "assign":
            passed.append("assign")
            net = driver[1]
            continue
        if driver[0] != "cell":
            return driver, passed, inverted
        instance = driver[1]
        if BUFFER.match(instance.master) or INVERTER.match(instance.master):
            source = instance.net("A")
            if source is None:
                return ("cell", instance, driver[2]), passed, inverted
            passed.append(f"{short(instance.master)} {instance.name}")
            if INVERTER.match(instance.master):
                inverted = not inverted
            net = source
            continue
        return driver, passed, inverted


def root_key(driver):
    if driver[0] == "cell":
        return ("cell", driver[1].name, driver[2])
    return driver


def root_text(driver):
    if driver[0] == "cell":
        return f"{driver[1].name}/{driver[2]} ({short(driver[1].master)})"
    return f"{driver[0]} {driver[1]}"


def path_text(passed, inverted):
    if not passed:
        return "direct"
    cells = [step.split()[0] for step in passed]
    text = " > ".join(reversed(cells))
    return text + (", inverted" if inverted else "")


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.failures = []

    def judge(self, ok, message):
        print(f"{'pass' if ok else 'FAIL'}  {message}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.failures.append(message)
        return ok


def check_clock(netlist, result, macro, pin):
    """The clock pin hangs alone on the GCLK of a gate."""
    label = f"{macro.name} {pin}"
    net = macro.net(pin)
    if net is None:
        result.judge(False, f"{label}: not connected")
        return None, False
    driver, _ = netlist.driver(net)
    if driver is None or driver[0] != "cell" or not GATE.match(driver[1].master) or driver[2] != "GCLK":
        shown = root_text(driver) if driver else "nothing"
        result.judge(False, f"{label}: driven by {shown}, not by the GCLK of a clock gate")
        return None, False
    gate = driver[1]
    others = [load for load in netlist.loads(net) if load != (macro, pin)]
    if others:
        names = ", ".join(f"{load[0].name}/{load[1]}" if load[0] not in ("port", "assign") else f"{load[0]} {load[1]}"
                          for load in others)
        result.judge(False, f"{label}: GCLK of {gate.name} also feeds {names}")
        return gate, False
    result.judge(True, f"{label}: GCLK of {gate.name}, its only load")
    return gate, True


def check_enable(netlist, result, macro, enable, gate):
    """The gate's ENA and the macro's enable carry one signal."""
    label = f"{macro.name} {enable}"
    gate_net = gate.net("ENA")
    macro_net = macro.net(enable)
    if gate_net is None or macro_net is None:
        missing = "ENA of " + gate.name if gate_net is None else enable
        result.judge(False, f"{label}: {missing} not connected")
        return "-", "-", "-"
    gate_root, gate_path, gate_inverted = trace(netlist, gate_net)
    macro_root, macro_path, macro_inverted = trace(netlist, macro_net)
    for name, steps in ((f"ENA of {gate.name}", gate_path), (enable, macro_path)):
        if steps:
            print(f"      {name} passes {', '.join(steps)}")
    ok = (root_key(gate_root) == root_key(macro_root) and gate_inverted == macro_inverted
          and gate_root[0] in ("cell", "port"))
    if ok and gate_net == macro_net:
        message = f"{label}: on the net of ENA of {gate.name}, from {root_text(gate_root)}"
    elif ok:
        message = f"{label}: same signal as ENA of {gate.name}, from {root_text(gate_root)}"
    else:
        message = (f"{label}: from {root_text(macro_root)}{', inverted' if macro_inverted else ''}, "
                   f"but ENA of {gate.name} from {root_text(gate_root)}{', inverted' if gate_inverted else ''}")
    result.judge(ok, message)
    return root_text(macro_root), path_text(gate_path, gate_inverted), path_text(macro_path, macro_inverted)


def check_scan(netlist, result, gate, port):
    """The gate's SE comes from the scan enable port."""
    label = f"{gate.name} SE"
    net = gate.net("SE")
    if net is None:
        result.judge(False, f"{label}: not connected")
        return "-"
    root, passed, inverted = trace(netlist, net)
    if passed:
        print(f"      SE of {gate.name} passes {', '.join(passed)}")
    ok = root == ("port", port) and not inverted
    if ok:
        result.judge(True, f"{label}: port {port}, {path_text(passed, inverted)}")
    else:
        result.judge(False, f"{label}: from {root_text(root)}{', inverted' if inverted else ''}, not port {port}")
    return path_text(passed, inverted)


def print_table(rows):
    header = ["macro", "clock", "gate", "GCLK", "enable from", "ENA path", "enable path", "SE path"]
    widths = [len(column) for column in header]
    for row in rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for width, cell in zip(widths, row)).rstrip())


def check_netlist(path, args, result):
    print(f"reading {path}")
    try:
        netlist = reader.read(path, args.top, args.liberty)
    except (reader.NetlistError, OSError, UnicodeError) as error:
        result.judge(False, f"{path}: cannot read the netlist: {error}")
        return
    macros = [instance for instance in netlist.instances.values() if instance.master in MACROS]
    gates = [instance for instance in netlist.instances.values() if GATE.match(instance.master)]
    print(f"{netlist.name}: {len(netlist.instances)} instances, {len(macros)} SRAM macros, {len(gates)} clock gates")
    if netlist.name not in EXPECTED:
        result.judge(False, f"{path}: no expected counts for module {netlist.name}")
        return
    if args.scan_port not in netlist.module.ports:
        result.judge(False, f"{path}: module {netlist.name} has no port {args.scan_port}")
        return

    # Check every clock pin of every macro
    rows = []
    used = []
    try:
        for macro in sorted(macros, key=lambda instance: instance.name):
            for pin, enable in MACROS[macro.master].items():
                gate, ok = check_clock(netlist, result, macro, pin)
                row = [macro.name, pin, gate.name if gate else "-", "ok" if ok else "FAIL"]
                if gate is None:
                    rows.append(row + ["-", "-", "-", "-"])
                    continue
                used.append(gate)
                row.extend(check_enable(netlist, result, macro, enable, gate))
                row.append(check_scan(netlist, result, gate, args.scan_port))
                rows.append(row)
    except reader.NetlistError as error:
        result.judge(False, f"{path}: {error}")
        return
    if netlist.unknown_masters:
        print(f"note  pins of unknown direction on {', '.join(sorted(netlist.unknown_masters))}")

    # Count the macros and their gates
    expected_macros, expected_gates = EXPECTED[netlist.name]
    distinct = {gate.name for gate in used}
    result.judge(len(macros) == expected_macros,
                 f"{netlist.name}: {len(macros)} SRAM macros, {expected_macros} expected")
    result.judge(len(distinct) == expected_gates and len(used) == len(distinct),
                 f"{netlist.name}: {len(distinct)} clock gates drive {len(used)} SRAM clock pins, "
                 f"{expected_gates} expected")
    named = sorted(gate.name for gate in gates if GATE_NAME.search(gate.name))
    idle = [name for name in named if name not in distinct]
    result.judge(not idle, f"{netlist.name}: {len(named)} SRAM gates by name"
                 + (f", {len(idle)} without an SRAM: {', '.join(idle)}" if idle else ", each clocks its SRAM"))

    print()
    print_table(rows)
    print()


class CaseError(Exception):
    pass


def read_case(path):
    """Read a bad input: its design, its edits and the failures it expects."""
    design = None
    edits = []
    expects = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "design" and len(words) == 2:
            design = words[1]
        elif words[0] == "connect":
            if len(words) == 6 and words[3:5] == ["to", "port"]:
                edits.append((words[1], words[2], ("port", words[5])))
            elif len(words) == 6 and words[3] == "to":
                edits.append((words[1], words[2], ("pin", words[4], words[5])))
            else:
                raise CaseError(f"{path}: cannot read '{line}'")
        elif words[0] == "expect":
            expects.append(line.split(None, 1)[1])
    if not design or not edits or not expects:
        raise CaseError(f"{path}: needs a design, at least one connect and one expect line")
    return design, edits, expects


def instance_span(text, name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        head = re.escape(name) + r"\b"
    else:
        head = r"\\" + re.escape(name) + r"\s"
    matches = list(re.finditer(r"^\s*[A-Za-z_][A-Za-z0-9_$]*\s+" + head + r"\s*\(", text, re.M))
    if len(matches) != 1:
        raise CaseError(f"{len(matches)} instances named {name}")
    start = matches[0].start()
    return start, text.index(";", matches[0].end())


def pin_pattern(pin):
    return re.compile(r"\.(" + re.escape(pin) + r")\s*\(\s*([^()]*?)\s*\)")


def apply_edits(text, edits):
    for instance, pin, source in edits:
        if source[0] == "port":
            expression = source[1]
        else:
            start, end = instance_span(text, source[1])
            found = list(pin_pattern(source[2]).finditer(text, start, end))
            if len(found) != 1:
                raise CaseError(f"{source[1]} has {len(found)} pins {source[2]}")
            expression = found[0].group(2)
        start, end = instance_span(text, instance)
        found = list(pin_pattern(pin).finditer(text, start, end))
        if len(found) != 1:
            raise CaseError(f"{instance} has {len(found)} pins {pin}")
        old = found[0].group(2)
        if old == expression:
            raise CaseError(f"{instance}/{pin} is already on {expression}")
        print(f"bad input: {instance}/{pin} moved from {old} to {expression}")
        text = text[:found[0].start(2)] + expression + text[found[0].end(2):]
    return text


def module_name(path):
    with open(path, errors="replace") as file:
        for line in file:
            match = re.match(r"\s*module\s+\\?(\S+?)\s*[(;]", line)
            if match:
                return match.group(1)
    return None


def run_bad_input(case, netlists, args, clean_runs):
    """Edit a copy of the level's netlist and require the check to fail
    there, on each failure that the case expects, and to pass on the
    netlist as it was."""
    try:
        design, edits, expects = read_case(case)
    except (CaseError, OSError) as error:
        print(f"FAIL  bad input {case}: {error}")
        return 2
    chosen = [path for path in netlists if Path(path).is_file() and module_name(path) == design]
    if len(chosen) != 1:
        print(f"FAIL  bad input {case}: {len(chosen)} of the netlists given hold {design}")
        return 2
    path = chosen[0]

    if path not in clean_runs:
        print(f"bad input {case}: {path} as it is")
        clean_runs[path] = Result()
        check_netlist(path, args, clean_runs[path])
    if clean_runs[path].failed:
        print(f"FAIL  bad input {case}: {path} fails already, so the case shows nothing")
        return 2

    with tempfile.TemporaryDirectory(prefix="sram_gates_") as folder:
        copy = Path(folder) / Path(path).name
        try:
            copy.write_text(apply_edits(Path(path).read_text(errors="replace"), edits))
        except CaseError as error:
            print(f"FAIL  bad input {case}: cannot apply the edit: {error}")
            return 2
        print(f"bad input {case}: the edited copy")
        edited = Result()
        check_netlist(copy, args, edited)

    missed = [expect for expect in expects if not any(expect in failure for failure in edited.failures)]
    for expect in expects:
        print(f"{'FAIL' if expect in missed else 'pass'}  bad input {case}: failure '{expect}'"
              f"{' not reported' if expect in missed else ' reported'}")
    if edited.failed and not missed:
        print(f"bad input {case}: the check failed on the edited copy ({edited.failed} failures), as it must")
        return 0
    print(f"FAIL  bad input {case}: the check missed the edit")
    return 1


def default_liberty():
    home = os.environ.get("FLOW_HOME")
    if not home:
        return []
    folder = Path(home) / "platforms" / "asap7" / "lib" / "NLDM"
    return [str(folder / f"{macro}.lib") for macro in MACROS]


def main():
    parser = argparse.ArgumentParser(description="Check the clock gate of every SRAM clock pin in flat netlists.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", action="append", default=None,
                        help="Liberty file for the pin directions of macros and blocks (the kit's SRAM views "
                             "unless given)")
    parser.add_argument("--top", help="module to check when a file holds several")
    parser.add_argument("--scan-port", default="scan_en")
    parser.add_argument("--bad-input", action="append", default=[], metavar="CASE",
                        help="edit a copy of the netlist as the case says and require the check to fail on it")
    args = parser.parse_args()
    args.liberty = args.liberty if args.liberty is not None else default_liberty()
    missing = [path for path in args.liberty if not Path(path).is_file()]
    if missing:
        print(f"FAIL  Liberty files not found: {', '.join(missing)}")
        print("0 passed, 1 failed")
        return 2

    # Prove that each bad input is caught
    if args.bad_input:
        clean_runs = {}
        statuses = [run_bad_input(case, args.netlists, args, clean_runs) for case in args.bad_input]
        caught = statuses.count(0)
        print(f"{caught} passed, {len(statuses) - caught} failed")
        return max(statuses)

    # Check each netlist
    result = Result()
    for path in args.netlists:
        check_netlist(path, args, result)
    print(f"{result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
