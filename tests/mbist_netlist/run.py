#!/usr/bin/env python3
# MBIST on the netlists of the top and the partition

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
from cells import build_cell_library
from simulation import (ROOT, CheckError, command_template, finish, macro_models, main_guard, require_file,
                        say, simulate, write_file_list)

BENCH = ROOT / "tests" / "mbist_netlist" / "mbist_netlist_tb.sv"


def run():
    parser = argparse.ArgumentParser(description="Run MBIST through the TAP on the netlists.")
    parser.add_argument("--stage", default="synth", help="netlist stage under build/top and build/quad")
    parser.add_argument("--top", help="top netlist (default: build/top/STAGE.v)")
    parser.add_argument("--quad", help="partition netlist (default: build/quad/STAGE.v)")
    parser.add_argument("--models", default=str(ROOT / "rtl"), help="folder whose models/ holds the macros")
    parser.add_argument("--out", default=str(ROOT / "build" / "tests" / "mbist_netlist"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    # Check the inputs
    template = command_template("SIM_NETLIST")
    top = require_file(args.top or ROOT / "build" / "top" / f"{args.stage}.v", "top netlist")
    quad = require_file(args.quad or ROOT / "build" / "quad" / f"{args.stage}.v", "partition netlist")
    if "module mdc_quadrant" not in quad.read_text(errors="replace"):
        raise CheckError(f"{quad} does not define mdc_quadrant")
    say(f"MBIST on {top} with {quad}")

    # Build and run the simulation
    out = Path(args.out) / args.stage
    cells = build_cell_library(out)
    sources = [top, quad] + macro_models(args.models) + [BENCH]
    file_list = write_file_list(out / "files.f", sources, [cells])
    code, lines = simulate(template, file_list, "mbist_netlist_tb", args.seed, out / "sim.log", args.timeout,
                           "MBIST DONE", lambda line: line.startswith(("MBIST", "FIGURE")))

    # Read the counts and judge the exit code
    if any(line.startswith("MBIST TIMEOUT") for line in lines):
        raise CheckError("the bench's own watchdog ended the run")
    done = [line for line in lines if line.startswith("MBIST DONE")][-1]
    counts = re.search(r"(\d+) passed, (\d+) failed", done)
    if not counts:
        raise CheckError(f"cannot read the counts from '{done}'")
    passed, failed = int(counts.group(1)), int(counts.group(2))
    if code != 0:
        say(f"simulator exit code {code}")
        failed += 1
    finish(passed, failed)


if __name__ == "__main__":
    main_guard(run)
