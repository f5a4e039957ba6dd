#!/usr/bin/env python3
# Power of a sign-off run by group of instances, against an earlier run

import argparse
import csv
import sys
from pathlib import Path

GROUPS = ("SRAM macros", "SRAM clock gates", "clock tree", "hold cells", "other cells")


def group_of(instance, cell):
    """Name the group of one instance of the power table."""
    if cell.startswith("fake"):
        return "SRAM macros"
    if cell.startswith("ICG") and (".u_wr_gate." in instance or ".u_rd_gate." in instance or ".u_gate." in instance):
        return "SRAM clock gates"
    if instance.startswith(("clkbuf", "clkload", "clock_hang", "clknet")) or "_clock_buffer" in instance \
            or ".u_mux" in instance or cell.startswith("ICG"):
        return "clock tree"
    if instance.startswith(("hold", "eco_hold")):
        return "hold cells"
    return "other cells"


def read_table(path):
    """Sum the power of each group in mW, and give the hardened blocks apart."""
    sums = dict.fromkeys(GROUPS, 0.0)
    blocks = 0
    try:
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        sys.exit(f"power_breakdown: cannot read {path}: {error}")
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power_breakdown: {path} has no total_w column")
    for row in rows:
        if row["cell"] == "mdc_quadrant":
            blocks += 1
            continue
        sums[group_of(row["instance"], row["cell"])] += float(row["total_w"]) * 1000.0
    return sums, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=Path, required=True, help="instances.tsv of the earlier run")
    parser.add_argument("--after", type=Path, required=True, help="instances.tsv of the later run")
    arguments = parser.parse_args()

    print(f"power_breakdown: reading {arguments.before} and {arguments.after}", flush=True)
    before, blocks = read_table(arguments.before)
    after, _ = read_table(arguments.after)
    print(f"{'group':18} {'before mW':>10} {'after mW':>10} {'change mW':>10}")
    for group in GROUPS:
        print(f"{group:18} {before[group]:10.3f} {after[group]:10.3f} {after[group] - before[group]:10.3f}")
    total_before = sum(before.values())
    total_after = sum(after.values())
    print(f"{'Liberty total':18} {total_before:10.3f} {total_after:10.3f} {total_after - total_before:10.3f}")
    if blocks:
        print(f"power_breakdown: {blocks} hardened blocks left out, which count at their own runs' power")


if __name__ == "__main__":
    main()
