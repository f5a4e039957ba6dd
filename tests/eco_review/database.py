#!/usr/bin/env python3
# Marks, places and power of the spare and revision cells in the top's database

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
from simulation import CheckError, finish, main_guard, require_file, say

POWER_ROW = re.compile(r"^\s*([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+(spare_\S+)\s*$")


def run():
    parser = argparse.ArgumentParser(description="Judge the database listing of the spare and revision cells.")
    parser.add_argument("log", help="output of spares_db.tcl")
    parser.add_argument("--edit", help="case file whose expect lines name the checks that must fail")
    args = parser.parse_args()
    lines = require_file(args.log, "database listing").read_text(errors="replace").splitlines()
    if any(line.startswith("ERROR") for line in lines):
        raise CheckError(f"the database script failed; see {args.log}")

    # Read the cells, their marks and the revision nets
    cells = {}
    nets = []
    for line in lines:
        words = line.split()
        if len(words) == 6 and words[0] == "CELL":
            cells[words[1].replace("\\", "")] = (words[2], words[3], words[5] == "1")
        elif len(words) == 8 and words[0] == "NET" and words[1] not in ("VDD", "VSS"):
            nets.append((words[1], words[3].replace("\\", ""), words[5] == "1", int(words[7])))
    if not cells:
        raise CheckError(f"no spare or revision cell listed in {args.log}")
    say(f"database: {len(cells)} spare and revision cells")
    outcome = {}

    def record(name, passed, detail):
        outcome[name] = passed
        say(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    unmarked = sorted(name for name, (_, _, mark) in cells.items() if not mark)
    used = [net for net in nets if net[3] > 1]
    open_nets = [net for net in nets if not net[2] and net[3] > 1]
    record("dont-touch", not unmarked and not open_nets,
           f"{len(unmarked)} of {len(cells)} cells and {len(open_nets)} of {len(used)} used revision nets without "
           f"dont_touch" + "".join(f"\n     {name}" for name in unmarked[:8]))
    loose = sorted(name for name, (_, status, _) in cells.items() if status != "FIRM" and status != "FIXED")
    statuses = sorted({status for _, status, _ in cells.values()})
    record("fixed-places", not loose, f"{len(loose)} of {len(cells)} cells not fixed (status {', '.join(statuses)})")

    # Give the spare flops' power beside the top's
    rows = [POWER_ROW.match(line) for line in lines]
    rows = [row for row in rows if row]
    total = next((line.split() for line in lines if line.startswith("Total")), None)
    if rows and total:
        internal = sum(float(row.group(1)) for row in rows)
        spare_total = sum(float(row.group(4)) for row in rows)
        top_total = float(total[4])
        say(f"FIGURE spare_flop_power_mw {spare_total * 1e3:.3f} (internal {internal * 1e3:.3f}) of "
            f"{len(rows)} flops, top {top_total * 1e3:.2f} mW, share {100 * spare_total / top_total:.2f}%")

    # A case passes when every check that it names has failed
    if args.edit:
        expected = [line.split()[1] for line in require_file(args.edit, "case").read_text().splitlines()
                    if line.startswith("expect ")]
        missed = [name for name in expected if outcome.get(name, True)]
        for name in expected:
            say(f"{'FAIL' if name in missed else 'pass'}  {name} "
                f"{'passed the bad input' if name in missed else 'failed on the bad input, as it must'}")
        finish(len(expected) - len(missed), len(missed))
    failed = sum(not passed for passed in outcome.values())
    finish(len(outcome) - failed, failed)


if __name__ == "__main__":
    main_guard(run)
