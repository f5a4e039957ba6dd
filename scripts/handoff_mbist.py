#!/usr/bin/env python3
# MBIST result map of the final netlists

import argparse
import csv
import hashlib
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Macro behind each MBIST source, from the RTL's structure. The engines of
# the top read the SRAM wrappers' rd_data, and each partition's engine reads
# load SRAM 0 while its comparators read the other seven.
TOP_SOURCES = {
    "tracker_fail": ("u_txn_tracker.u_entries.u_macro", "fakeregfile_128x64"),
    "queue_fail": ("u_thread_seq.u_queue.u_macro", "fakeram_256x128"),
    "stage0_fail": ("u_store_stage.u_data.u_macro", "fakeram7_64x256"),
    "stage1_fail": ("u_store_stage.u_header.u_macro", "fakeram7_64x256"),
}
QUAD_SOURCES = [f"g_sram[{j}].u_load.u_macro" for j in range(4)] + [f"g_sram[{j}].u_store.u_macro" for j in range(4)]
QUAD_CELL = "fakeregfile_128x64"


def say(message):
    print(f"handoff_mbist: {message}", flush=True)


def compact(text):
    return re.sub(r"\s+", "", text)


def require(text, pattern, what):
    match = re.search(pattern, compact(text))
    if not match:
        raise SystemExit(f"handoff_mbist: ERROR: cannot find {what} in the RTL")
    return match


def fail_bits(rtl):
    """Give, for each bit of mbist_fail, its source as (level, partition, instance, cell)."""
    tap = (rtl / "top" / "tap_ctrl.sv").read_text()
    require(tap, r"INSTR_MBIST_STATUS:dr_shift<=\{done_sync\?mbist_fail:36'd0,done_sync\};",
            "MBIST_STATUS capture {mbist_fail, done}")

    # Order of the sources in mbist_fail, lowest bit last in the concatenation
    control = (rtl / "top" / "mbist_ctrl.sv").read_text()
    order = require(control, r"mbist_fail<=\{([a-z0-9_,]+)\};", "the mbist_fail result").group(1).split(",")
    if sorted(order) != sorted(list(TOP_SOURCES) + ["quad_bist_fail"]):
        raise SystemExit(f"handoff_mbist: ERROR: unknown MBIST sources {order}")

    # Partition whose bist_fail drives each slice of quad_bist_fail
    top = compact((rtl / "top" / "blackcap_mdc.sv").read_text())
    slices = {}
    for name, body in re.findall(r"mdc_quadrant(u_quad\d)\((.*?)\);", top):
        found = re.search(r"\.bist_fail\(quad_bist_fail\[(\d+):(\d+)\]\)", body)
        if not found:
            raise SystemExit(f"handoff_mbist: ERROR: no bist_fail slice on {name}")
        slices[int(found.group(2))] = (name, int(found.group(1)) - int(found.group(2)) + 1)
    if sorted(slices) != [0, 8, 16, 24] or any(width != 8 for _, width in slices.values()):
        raise SystemExit(f"handoff_mbist: ERROR: unexpected quad_bist_fail slices {slices}")

    # Order of a partition's results: the engine on load SRAM 0, then the comparators
    bist = (rtl / "quad" / "quad_bist.sv").read_text()
    require(bist, r"assignbist_fail=\{compare_fail,engine_fail\};", "bist_fail = {compare_fail, engine_fail}")
    require(bist, r"\.rd_data\(load_rd_data\[0\]\)", "the engine reading load SRAM 0")
    require(bist, r"sram_rd_data\[j\]=load_rd_data\[j\];sram_rd_data\[4\+j\]=store_rd_data\[j\];",
            "the comparators' SRAM order")

    bits = []
    for source in reversed(order):
        if source == "quad_bist_fail":
            for low in sorted(slices):
                partition = slices[low][0]
                bits += [("mdc_quadrant", partition, instance, QUAD_CELL) for instance in QUAD_SOURCES]
        else:
            bits.append(("blackcap_mdc", "", *TOP_SOURCES[source]))
    return bits


def netlist_instances(path, design):
    """Give the cell of every instance in the netlist's module of the design."""
    instances = {}
    inside = False
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path, errors="replace") as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == design
            elif line.startswith("endmodule"):
                inside = False
            elif inside:
                match = pattern.match(line)
                if match:
                    instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        while block := reader.read(1 << 22):
            digest.update(block)
    return digest.hexdigest()


def read_run(log):
    """Give the judged status word, the per-macro and done checks and the counts of the run."""
    lines = log.read_text(errors="replace").splitlines()
    start = next((k for k, line in enumerate(lines) if line.startswith("MBIST STEP MBIST_RUN")), None)
    if start is None:
        raise SystemExit(f"handoff_mbist: ERROR: no MBIST_RUN in {log}")
    status = None
    for line in lines[start:]:
        found = re.match(r"MBIST STEP MBIST_STATUS 0x([0-9a-fA-F]+) captured (\d+) core_clk", line)
        if found:
            status = (int(found.group(1), 16), int(found.group(2)))
            break
    macros = {}
    done_check = None
    for line in lines:
        found = re.match(r"MBIST (PASS|FAIL) macro (\d+) passes$", line)
        if found:
            macros[int(found.group(2))] = found.group(1)
        if re.match(r"MBIST (PASS|FAIL) done bit set$", line):
            done_check = line.split()[1]
    counts = None
    for line in lines:
        found = re.match(r"MBIST DONE (\d+) passed, (\d+) failed", line)
        if found:
            counts = (int(found.group(1)), int(found.group(2)))
    cycles = next((line.split()[2] for line in lines if line.startswith("FIGURE mbist_cycles")), "")
    return status, macros, done_check, counts, cycles


def main():
    parser = argparse.ArgumentParser(description="Write the MBIST result map of the hand-off.")
    parser.add_argument("--log", required=True, help="simulation log of tests/mbist_netlist")
    parser.add_argument("--exit-code", required=True, help="file with the exit code of the run")
    parser.add_argument("--top", required=True, help="top netlist of the run")
    parser.add_argument("--quad", required=True, help="partition netlist of the run")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--out", required=True, help="folder of the map and result")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    # Map each fail bit to its macro, and find every macro in the netlists
    bits = fail_bits(Path(args.rtl))
    say(f"{len(bits)} fail bits read from the RTL")
    top_cells = netlist_instances(args.top, "blackcap_mdc")
    quad_cells = netlist_instances(args.quad, "mdc_quadrant")
    for level, partition, instance, cell in bits:
        cells = top_cells if level == "blackcap_mdc" else quad_cells
        if cells.get(instance) != cell:
            problems.append(f"{level} netlist has no {cell} {instance}")
        if partition and top_cells.get(partition) != "mdc_quadrant":
            problems.append(f"top netlist has no mdc_quadrant {partition}")
    paths = [f"{partition}/{instance}" if partition else instance for _, partition, instance, _ in bits]
    macro_count = sum(cell.startswith("fake") for cell in top_cells.values()) + \
        4 * sum(cell.startswith("fake") for cell in quad_cells.values())
    if len(set(paths)) != len(bits) or macro_count != len(bits):
        problems.append(f"{len(set(paths))} distinct fail-bit macros against {macro_count} macros in the netlists")

    # Read the run
    log = Path(args.log)
    if not log.exists():
        raise SystemExit(f"handoff_mbist: ERROR: no simulation log {log}")
    code = Path(args.exit_code).read_text().strip() if Path(args.exit_code).exists() else "missing"
    status, macros, done_check, counts, cycles = read_run(log)
    if status is None:
        problems.append("no MBIST_STATUS captured after MBIST_RUN")
        status = (0, 0)
    word, captured = status
    done = word & 1
    if not done or done_check != "PASS":
        problems.append(f"done bit {done}, done check {done_check}")
    if counts is None:
        problems.append("no MBIST DONE line")
    elif counts[1]:
        problems.append(f"{counts[1]} checks of the bench failed")
    if code != "0":
        problems.append(f"test script exit code {code}")

    # Write the map, with each macro's result from the status word and the bench's own check
    rows = []
    for index, ((level, partition, instance, cell), path) in enumerate(zip(bits, paths)):
        from_word = "FAIL" if word >> (1 + index) & 1 else "PASS"
        from_bench = macros.get(index, "missing")
        if from_bench != from_word:
            problems.append(f"macro {index}: status word says {from_word}, bench says {from_bench}")
        rows.append([1 + index, index, level, path, cell, from_word if done else "not done"])
    with open(out / "mbist_map.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["status_bit", "fail_bit", "level", "instance", "cell", "last_result"])
        writer.writerows(rows)
    shutil.copyfile(log, out / "mbist_sim.log")

    # Write the result of the run
    verdict = "FAIL" if problems else "PASS"
    text = [
        f"result {verdict}",
        f"done {done}",
        f"status_word 0x{word:010x} captured {captured} core_clk cycles after Update-IR",
        f"macros_failing {sum(row[5] == 'FAIL' for row in rows)} of {len(rows)}",
        f"done_within_cycles {cycles}",
        f"bench {counts[0]} passed, {counts[1]} failed" if counts else "bench no result",
        f"exit_code {code}",
        f"top_netlist {sha256(args.top)} {args.top}",
        f"quad_netlist {sha256(args.quad)} {args.quad}",
    ] + [f"problem {problem}" for problem in problems]
    (out / "mbist_result.txt").write_text("\n".join(text) + "\n")
    for line in text:
        say(line)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
