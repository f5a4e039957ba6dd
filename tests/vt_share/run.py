#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(", re.MULTILINE)


def count(netlist):
    """Count the kit's cells of a netlist by threshold voltage."""
    text = Path(netlist).read_text()
    counts = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
    for match in CELL.finditer(text):
        counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of each netlist to its limit.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Judge each netlist
    passed = 0
    failed = 0
    for netlist in args.netlists:
        if not Path(netlist).is_file():
            print(f"FAIL  {netlist}: not found")
            failed += 1
            continue
        counts = count(netlist)
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL  {netlist}: no kit cells found")
            failed += 1
            continue
        share = 100.0 * counts["SL"] / total
        line = f"{netlist}: {total} cells, SLVT {counts['SL']} ({share:.1f}%), LVT {counts['L']}, RVT {counts['R']}"
        if share <= args.limit:
            print(f"pass  {line}, limit {args.limit:.0f}%")
            passed += 1
        else:
            print(f"FAIL  {line}, limit {args.limit:.0f}%")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
