#!/usr/bin/env python3
# Scan chain with one flop bypassed

import argparse
import os
import re
import sys
from pathlib import Path


def chain_elements(chains, chain):
    """Give the instance names of one chain in shift order."""
    elements = []
    for line in Path(chains).read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] == str(chain) and fields[4] in ("flop", "latch"):
            elements.append((int(fields[1]), fields[2], fields[4]))
    return [name for _, name, _ in sorted(elements)], {name: kind for _, name, kind in elements}


def instance_span(text, name):
    """Give the start and end of an instance in the netlist text."""
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"scan_bypass: instance {name} not found")
    return match.start(), text.index(";", match.end())


def main():
    parser = argparse.ArgumentParser(description="Write a netlist in which one scan flop is left out of its chain.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=1, help="position of the flop to bypass")
    args = parser.parse_args()

    names, kinds = chain_elements(args.chains, args.chain)
    if args.position + 1 >= len(names):
        raise SystemExit(f"scan_bypass: chain {args.chain} has no element after position {args.position}")
    bypassed = names[args.position]
    follower = names[args.position + 1]
    if kinds[bypassed] != "flop" or kinds[follower] != "flop":
        raise SystemExit(f"scan_bypass: positions {args.position} and {args.position + 1} must both be flops")

    text = Path(args.netlist).read_text()

    # Take the scan input of the bypassed flop
    start, end = instance_span(text, bypassed)
    source = re.search(r"\.SI\(\s*([^()]*?)\s*\)", text[start:end])
    if not source:
        raise SystemExit(f"scan_bypass: {bypassed} has no SI connection")

    # Give it to the next flop in place of the bypassed flop's output
    start, end = instance_span(text, follower)
    body, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", f".SI({source.group(1)})", text[start:end])
    if count != 1:
        raise SystemExit(f"scan_bypass: {follower} has {count} SI connections")
    text = text[:start] + body + text[end:]

    # Replace the file rather than write into it, since it may share its
    # data with the original
    temporary = Path(args.netlist).with_suffix(".bypass.tmp")
    temporary.write_text(text)
    os.replace(temporary, args.netlist)
    print(f"scan_bypass: chain {args.chain} skips {bypassed}, {follower} now shifts from {source.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
