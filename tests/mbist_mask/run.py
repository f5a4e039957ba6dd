#!/usr/bin/env python3
# Partition MBIST against good and faulty macro models

import argparse
import json
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
from simulation import (ROOT, CheckError, command_template, finish, kit_cell_models, main_guard, say,
                        simulate, write_file_list)

BENCH = ROOT / "tests" / "mbist_mask" / "mbist_mask_tb.sv"
CASES = [
    ("good macros", ROOT / "rtl" / "models" / "fakeregfile_128x64.sv", "00"),
    ("mask bit 12 stuck enabled", ROOT / "tests" / "cases" / "fakeregfile_128x64_mask_stuck.sv", "ff"),
]


def partition_sources():
    """Give the partition's sources from its design description."""
    design = json.loads((ROOT / "designs" / "mdc_quadrant.json").read_text())
    return [ROOT / name for name in design["files"]]


def run():
    parser = argparse.ArgumentParser(description="Run the partition MBIST on good and faulty SRAM models.")
    parser.add_argument("--out", default=str(ROOT / "build" / "tests" / "mbist_mask"))
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    args = parser.parse_args()

    template = command_template("SIM_RTL")
    # Run each model case
    passed = 0
    failed = 0
    for index, (name, model, expected) in enumerate(CASES):
        say(f"case {name}: expecting fail bits {expected}")
        out = Path(args.out) / f"case{index}"
        file_list = write_file_list(out / "files.f", partition_sources() + [model, BENCH], kit_cell_models())
        case_template = template + f" +expected_fail={expected}"
        code, lines = simulate(case_template, file_list, "mbist_mask_tb", 1, out / "sim.log", args.timeout,
                               "mbist_mask: ", lambda line: line.startswith("mbist_mask: "))
        if code == 0 and any(line == "mbist_mask: PASS" for line in lines):
            say(f"case {name}: PASS")
            passed += 1
        else:
            say(f"case {name}: FAIL (exit {code})")
            failed += 1
    finish(passed, failed)


if __name__ == "__main__":
    main_guard(run)
