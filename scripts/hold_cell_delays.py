#!/usr/bin/env python3
"""Hold cell table for the routed ECO."""

import argparse
import bisect
import glob
import gzip
import os
import re
import sys

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SIZES = (1, 2, 3, 4)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def interpolate(axis, value):
    upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def table_delay(body, kind, slew, load):
    match = re.search(kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);'
                      r'\s*values\s*\(([^;]*)\);', body)
    if not match:
        raise ValueError(f"no {kind} table")
    slews = [float(item) for item in match.group(1).split(",")]
    loads = [float(item) for item in match.group(2).split(",")]
    rows = [[float(item) for item in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
    low_slew, high_slew, along_slew = interpolate(slews, slew)
    low_load, high_load, along_load = interpolate(loads, load)
    return (rows[low_slew][low_load] * (1 - along_slew) * (1 - along_load)
            + rows[high_slew][low_load] * along_slew * (1 - along_load)
            + rows[low_slew][high_load] * (1 - along_slew) * along_load
            + rows[high_slew][high_load] * along_slew * along_load)


def cell_delay(text, cell, slew, load):
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise ValueError(f"{cell} missing")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    return (table_delay(body, "cell_rise", slew, load) + table_delay(body, "cell_fall", slew, load)) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--slew", type=float, default=10.0, help="input slew in ps")
    parser.add_argument("--load", type=float, default=0.72, help="load in fF")
    args = parser.parse_args()

    # Read each cell's delay at FF and SS
    delays = {}
    for flavor, name in FLAVORS.items():
        for corner in ("FF", "SS"):
            files = glob.glob(os.path.join(args.lib_dir, f"asap7sc7p5t_INVBUF_{name}_{corner}_nldm_*.lib*"))
            if len(files) != 1:
                sys.exit(f"error: expected one INVBUF {name} {corner} library, found {len(files)}")
            text = read_text(files[0])
            for size in SIZES:
                cell = f"HB{size}xp67_ASAP7_75t_{flavor}"
                delays.setdefault(cell, {})[corner] = cell_delay(text, cell, args.slew, args.load)
        print(f"read {name}", file=sys.stderr)

    # Keep the cells that no other beats with at least as much delay at FF
    # for less at SS
    kept = []
    for cell, delay in delays.items():
        beaten = any(other != cell and values["FF"] >= delay["FF"] and values["SS"] < delay["SS"]
                     for other, values in delays.items())
        if not beaten:
            kept.append(cell)
    kept.sort(key=lambda cell: delays[cell]["FF"])

    # Drop the slowest cell while the next slower one and the fastest give as
    # much delay at FF for less at SS, since the ECO adds a second cell where
    # the slowest falls short
    while len(kept) > 2:
        slowest, next_slower, fastest = delays[kept[-1]], delays[kept[-2]], delays[kept[0]]
        if (next_slower["FF"] + fastest["FF"] >= slowest["FF"]
                and next_slower["SS"] + fastest["SS"] < slowest["SS"]):
            print(f"dropped {kept[-1]}", file=sys.stderr)
            kept.pop()
        else:
            break

    print(f"kept {len(kept)} of {len(delays)} hold cells", file=sys.stderr)
    for cell in kept:
        print(f"{cell}: {delays[cell]['FF']:.1f} ps at FF, {delays[cell]['SS']:.1f} ps at SS", file=sys.stderr)
        print(f"    {cell} {delays[cell]['FF']:.1f}")


if __name__ == "__main__":
    main()
