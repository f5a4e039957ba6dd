#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
from simulation import (ROOT, CheckError, command_template, finish, kit_cell_models, macro_models,
                        main_guard, say, simulate, write_file_list)

BENCH = ROOT / "tests" / "reset_xcheck" / "reset_xcheck_tb.sv"


def design_sources(rtl_root):
    """Give the top's sources from design.json, taken from rtl_root in place of rtl/."""
    design = json.loads((ROOT / "design.json").read_text())
    sources = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            raise CheckError(f"design source outside rtl/: {name}")
        sources.append(Path(rtl_root) / name[len("rtl/"):])
    return sources + macro_models(rtl_root)


def run():
    parser = argparse.ArgumentParser(description="Apply the resets in four states and look for unknown controls.")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder (default: the project's)")
    parser.add_argument("--out", default=str(ROOT / "build" / "tests" / "reset_xcheck"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    args = parser.parse_args()

    # Build and run the simulation
    template = command_template("SIM_RTL")
    say(f"reset check of {args.rtl}")
    sources = design_sources(args.rtl) + [BENCH]
    file_list = write_file_list(Path(args.out) / "files.f", sources, kit_cell_models())
    code, lines = simulate(template, file_list, "reset_xcheck_tb", args.seed, Path(args.out) / "sim.log",
                           args.timeout, "XCHECK DONE", lambda line: line.startswith("XCHECK"))

    # Read the counts and judge the exit code
    if any(line.startswith("XCHECK TIMEOUT") for line in lines):
        raise CheckError("the bench's own watchdog ended the run")
    done = [line for line in lines if line.startswith("XCHECK DONE")][-1]
    counts = re.search(r"(\d+) passed, (\d+) failed", done)
    if not counts:
        raise CheckError(f"cannot read the counts from '{done}'")
    passed, failed = int(counts.group(1)), int(counts.group(2))
    if passed + failed == 0:
        raise CheckError("the bench judged nothing")
    if code != 0:
        say(f"simulator exit code {code}")
        failed += 1
    finish(passed, failed)


if __name__ == "__main__":
    main_guard(run)
