#!/usr/bin/env python3
# Pin orders and scan chains against the final layout

import argparse
import re
import sys
from pathlib import Path


def say(message):
    print(f"handoff_check_dft: {message}", flush=True)


def netlist_instances(path, design):
    instances = set()
    inside = False
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path, errors="replace") as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == design
            elif line.startswith("endmodule"):
                inside = False
            elif inside and (match := pattern.match(line)):
                instances.add(match.group(2).lstrip("\\"))
    return instances


def check_chains(design, chains, netlist):
    """Give the chain count, element count and problems of a chain file against the netlist."""
    problems = []
    declared = {}
    members = {}
    for number, line in enumerate(Path(chains).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 7:
            declared[int(fields[1])] = int(fields[4]) + int(fields[5])
        elif len(fields) == 6 and fields[0].isdigit() and fields[1].isdigit():
            members.setdefault(int(fields[0]), []).append(fields[2])
        else:
            problems.append(f"line {number} unparsed: {line}")
    instances = netlist_instances(netlist, design)
    if not instances:
        problems.append(f"no module {design} in {netlist}")
    for chain, length in sorted(declared.items()):
        found = members.get(chain, [])
        if len(found) != length:
            problems.append(f"chain {chain}: {len(found)} elements listed, header gives {length}")
        problems += [f"chain {chain}: {name} not in the netlist" for name in found if name not in instances]
    if set(members) - set(declared):
        problems.append(f"elements of undeclared chains {sorted(set(members) - set(declared))}")
    return len(declared), sum(map(len, members.values())), problems


def main():
    parser = argparse.ArgumentParser(description="Check the pin orders and scan chains of the hand-off.")
    parser.add_argument("--chains", nargs=3, action="append", default=[], metavar=("DESIGN", "CHAINS", "NETLIST"))
    parser.add_argument("--pins", nargs=2, action="append", default=[], metavar=("COMMITTED", "FROM_LAYOUT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failed = 0
    for committed, fresh in args.pins:
        same = Path(committed).read_bytes() == Path(fresh).read_bytes()
        pins = sum(1 for line in Path(committed).read_text().splitlines() if line and not line.startswith("#"))
        lines.append(f"pins {committed}: {'PASS' if same else 'FAIL'}, {pins} pins, "
                     f"{'same as' if same else 'differs from'} the order written from the final DEF")
        failed += not same
    for design, chains, netlist in args.chains:
        count, elements, problems = check_chains(design, chains, netlist)
        status = "FAIL" if problems or not count else "PASS"
        lines.append(f"chains {chains}: {status}, {count} chains, {elements} elements, "
                     f"{len(problems)} problems against {netlist}")
        lines += [f"  {problem}" for problem in problems[:20]]
        failed += status == "FAIL"
    lines.append(f"{failed} failed")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
