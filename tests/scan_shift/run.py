#!/usr/bin/env python3
# Scan shift through every chain of a stitched netlist

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
from cells import build_cell_library
from simulation import (ROOT, CheckError, command_template, finish, macro_models, main_guard, require_file,
                        say, simulate, write_file_list)

BENCH = ROOT / "tests" / "scan_shift" / "scan_shift_tb.sv"
LEVELS = {"quad": "mdc_quadrant", "top": "blackcap_mdc"}
QUAD_CHAINS = 9
QUADRANTS = 4
TOP_CHAINS = 64
LONGEST_CHAIN = 300

CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\d+)\s+([01])\s*$")


def read_chains(path):
    """Give {port bit: (flops, latches, inverted)} from a chains file of the layout."""
    chains = {}
    for line in require_file(path, "chain order").read_text().splitlines():
        match = CHAIN_LINE.match(line.strip())
        if not match:
            continue
        _, port_in, port_out, flops, latches, inverted = (int(value) for value in match.groups())
        if port_in != port_out:
            raise CheckError(f"{path}: chain from scan_in[{port_in}] ends at scan_out[{port_out}]")
        chains[port_in] = (flops, latches, inverted)
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


# Read netlists as far as the scan ports need
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path, module):
    text = require_file(path, "netlist").read_text(errors="replace")
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        raise CheckError(f"{path} does not define {module}")
    body = text[start.start():text.index("endmodule", start.start())]
    loads = {}
    drivers = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire"):
            continue
        for pin, nets in PIN.findall(pins):
            names = net_names(nets)
            for offset, net in enumerate(names):
                bit = f"{pin}[{len(names) - 1 - offset}]" if len(names) > 1 else pin
                entry = (cell, name, bit)
                if pin in ("Y", "QN", "Q") or (cell == "mdc_quadrant" and pin == "scan_out"):
                    drivers[net] = entry
                else:
                    loads.setdefault(net, []).append(entry)
    return loads, drivers


def plain(net):
    return net.lstrip("\\").strip()


REPEATERS = ("BUF", "HB", "INV")


def follow(net, loads, drivers, arrived, limit=16):
    """Follow buffers and inverters from a net until arrived(net) holds, and give the inversions on the way."""
    inversions = 0
    for _ in range(limit):
        if arrived(net):
            return inversions
        repeaters = [(cell, name) for cell, name, pin in loads.get(net, [])
                     if pin == "A" and cell.startswith(REPEATERS)]
        if len(repeaters) != 1:
            return None
        cell, name = repeaters[0]
        outputs = [output for output, driver in drivers.items() if driver[1] == name]
        if len(outputs) != 1:
            return None
        inversions += cell.startswith("INV")
        net = outputs[0]
    return None


def top_expectations(args):
    """Give the expected chain of every top port, the top's own from its file and the partitions' through the ports."""
    expected = dict(read_chains(args.chains))
    quad = read_chains(args.quad_chains)
    loads, drivers = read_netlist(args.netlist, "blackcap_mdc")
    for q in range(QUADRANTS):
        instance = f"u_quad{q}"
        for index in range(QUAD_CHAINS):
            port = QUAD_CHAINS * q + index
            if port in expected:
                continue
            if index not in quad:
                raise CheckError(f"{args.quad_chains} lacks chain {index}")

            # Count the inverters from the top's port to the partition pin and back
            into = follow(f"scan_in[{port}]", loads, drivers,
                          lambda net: any(cell == "mdc_quadrant" and plain(name) == instance
                                          and pin == f"scan_in[{index}]" for cell, name, pin in loads.get(net, [])))
            if into is None:
                raise CheckError(f"scan_in[{port}] does not reach {instance}.scan_in[{index}] through repeaters")
            out_nets = [net for net, driver in drivers.items()
                        if driver == ("mdc_quadrant", instance, f"scan_out[{index}]")
                        or (driver[0] == "mdc_quadrant" and plain(driver[1]) == instance
                            and driver[2] == f"scan_out[{index}]")]
            if len(out_nets) != 1:
                raise CheckError(f"{instance}.scan_out[{index}] is not connected")
            out_of = follow(out_nets[0], loads, drivers, lambda net: plain(net) == f"scan_out[{port}]")
            if out_of is None:
                raise CheckError(f"{instance}.scan_out[{index}] does not reach scan_out[{port}] through repeaters")
            flops, latches, inverted = quad[index]
            expected[port] = (flops, latches, inverted ^ ((into + out_of) & 1))
    return expected


def judge(expected, shifted_in, shifted_out):
    """Compare each chain's output with its input delayed by its flops and inverted as listed."""
    passed = failed = 0
    cycles = len(shifted_in)
    for port in sorted(expected):
        flops, latches, inverted = expected[port]
        bits_in = [(word >> port) & 1 for word in shifted_in]
        bits_out = [shifted_out[n][port] for n in range(cycles)]
        compared = [(n, bits_in[n - flops + 1] ^ inverted, bits_out[n]) for n in range(flops - 1, cycles)]
        wrong = [(n, want, got) for n, want, got in compared if got != str(want)]
        if flops > LONGEST_CHAIN:
            failed += 1
            say(f"FAIL chain {port}: {flops} flops, more than {LONGEST_CHAIN}")
            continue
        if compared and not wrong:
            passed += 1
            say(f"PASS chain {port}: {flops} flops, {latches} lockup latches, "
                f"{'inverted' if inverted else 'not inverted'}, {len(compared)} bits compared")
            continue
        failed += 1
        first = wrong[0] if wrong else (None, None, None)
        say(f"FAIL chain {port}: {flops} flops expected, {len(wrong)} of {len(compared)} bits wrong, "
            f"first at cycle {first[0]} (expected {first[1]}, got {first[2]})")
        hint = fitting_delay(bits_in, bits_out)
        if hint:
            say(f"     the output fits {hint[0]} flops, {'inverted' if hint[1] else 'not inverted'}")
    return passed, failed


def fitting_delay(bits_in, bits_out):
    for flops in range(1, len(bits_in) // 2):
        for inverted in (0, 1):
            if all(bits_out[n] == str(bits_in[n - flops + 1] ^ inverted) for n in range(flops - 1, len(bits_in))):
                return flops, inverted
    return None


def run():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--stage", default="final", help="netlist stage under build/LEVEL")
    parser.add_argument("--netlist", help="netlist of the level (default: build/LEVEL/STAGE.v)")
    parser.add_argument("--quad-netlist", help="partition netlist for the top (default: build/quad/STAGE.v)")
    parser.add_argument("--chains", help="chain order of the level (default: flow/chains/DESIGN.chains)")
    parser.add_argument("--quad-chains", default=str(ROOT / "flow" / "chains" / "mdc_quadrant.chains"))
    parser.add_argument("--out", default=str(ROOT / "build" / "tests" / "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    design = LEVELS[args.level]
    args.netlist = args.netlist or str(ROOT / "build" / args.level / f"{args.stage}.v")
    args.chains = args.chains or str(ROOT / "flow" / "chains" / f"{design}.chains")
    template = command_template("SIM_NETLIST")
    require_file(args.netlist, "stitched netlist")

    # Work out what each chain must give
    if args.level == "quad":
        expected = read_chains(args.chains)
        width = QUAD_CHAINS
    else:
        expected = top_expectations(args)
        width = TOP_CHAINS
    missing = sorted(set(range(width)) - set(expected))
    if missing:
        raise CheckError(f"no chain known for scan_in bits {missing}")
    longest = max(flops for flops, _, _ in expected.values())
    say(f"{design}: {len(expected)} chains of {min(f for f, _, _ in expected.values())} to {longest} flops, "
        f"{sum(l for _, l, _ in expected.values())} lockup latches")

    # Build the simulation
    out = Path(args.out) / args.level / args.stage
    sources = [Path(args.netlist)]
    if args.level == "top":
        sources.append(require_file(args.quad_netlist or ROOT / "build" / "quad" / f"{args.stage}.v",
                                    "partition netlist"))
    cycles = 2 * longest + 64
    settings = out / "scan_settings.sv"
    settings.parent.mkdir(parents=True, exist_ok=True)
    settings.write_text(f"package scan_settings;\n  localparam int CYCLES = {cycles};\nendpackage\n")
    cells = build_cell_library(out)
    file_list = write_file_list(out / "files.f", [settings] + sources + macro_models(ROOT / "rtl") + [BENCH],
                                [cells])
    code, lines = simulate(template, file_list, f"scan_shift_{args.level}_tb", args.seed, out / "sim.log",
                           args.timeout, "SCAN DONE", lambda line: line.startswith("SCAN STEP"))

    # Read the shifted words back and judge every chain
    shifted_in = []
    shifted_out = []
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[:2] == ["SCAN", "IN"]:
            shifted_in.append(int(fields[3], 16))
        elif len(fields) == 4 and fields[:2] == ["SCAN", "OUT"]:
            bits = fields[3].lower()
            if len(bits) != width:
                raise CheckError(f"output word of {len(bits)} bits, expected {width}: {line}")
            shifted_out.append(bits[::-1])
    if len(shifted_in) != cycles or len(shifted_out) != cycles:
        raise CheckError(f"simulation printed {len(shifted_in)} inputs and {len(shifted_out)} outputs, "
                         f"expected {cycles} of each")
    passed, failed = judge(expected, shifted_in, shifted_out)
    if code != 0:
        say(f"simulator exit code {code}")
        failed += 1
    finish(passed, failed)


if __name__ == "__main__":
    main_guard(run)
