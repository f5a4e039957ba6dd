#!/usr/bin/env python3
# LINK_STATUS clear on the top netlist

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
from cells import build_cell_library
from simulation import (ROOT, CheckError, command_template, finish, macro_models, main_guard, require_file,
                        say, simulate, write_file_list)

BENCH = ROOT / "tests" / "link_status_netlist" / "link_status_netlist_tb.sv"


def run():
    parser = argparse.ArgumentParser(description="Clear LINK_STATUS and read the ID on the netlists.")
    parser.add_argument("--stage", default="final", help="netlist stage under build/top and build/quad")
    parser.add_argument("--top", help="top netlist (default: build/top/STAGE.v)")
    parser.add_argument("--quad", help="partition netlist (default: build/quad/STAGE.v)")
    parser.add_argument("--models", default=str(ROOT / "rtl"), help="folder whose models/ holds the macros")
    parser.add_argument("--out", default=str(ROOT / "build" / "tests" / "link_status_netlist"))
    parser.add_argument("--name", help="subfolder of --out for this run (default: the stage)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the bench runs to its end and a check fails")
    args = parser.parse_args()

    # Check the inputs
    template = command_template("SIM_NETLIST")
    top = require_file(args.top or ROOT / "build" / "top" / f"{args.stage}.v", "top netlist")
    quad = require_file(args.quad or ROOT / "build" / "quad" / f"{args.stage}.v", "partition netlist")
    if "module blackcap_mdc" not in top.read_text(errors="replace"):
        raise CheckError(f"{top} does not define blackcap_mdc")
    if "module mdc_quadrant" not in quad.read_text(errors="replace"):
        raise CheckError(f"{quad} does not define mdc_quadrant")
    say(f"LINK_STATUS clear on {top} with {quad}")

    # Build and run the simulation
    out = Path(args.out) / (args.name or args.stage)
    cells = build_cell_library(out)
    sources = [top, quad] + macro_models(args.models) + [BENCH]
    file_list = write_file_list(out / "files.f", sources, [cells])
    code, lines = simulate(template, file_list, "link_status_netlist_tb", args.seed, out / "sim.log", args.timeout,
                           "LINK DONE", lambda line: line.startswith("LINK"))

    # Read the counts and judge the exit code
    if any(line.startswith("LINK TIMEOUT") for line in lines):
        raise CheckError("the bench's own watchdog ended the run")
    done = [line for line in lines if line.startswith("LINK DONE")][-1]
    counts = re.search(r"(\d+) passed, (\d+) failed", done)
    if not counts:
        raise CheckError(f"cannot read the counts from '{done}'")
    passed, failed = int(counts.group(1)), int(counts.group(2))
    if code != 0:
        raise CheckError(f"simulator exit code {code}")
    failures = [line.split()[2] for line in lines if line.startswith("LINK FAIL")]
    if failures:
        say("failed checks: " + " ".join(failures))

    # Turn the result round for a bad input
    if args.expect_fail:
        if failed:
            say(f"PASS  the bench failed {failed} checks on {top}, as it must")
            finish(1, 0)
        say(f"FAIL  the bench passed every check on {top}")
        finish(0, 1)
    finish(passed, failed)


if __name__ == "__main__":
    main_guard(run)
