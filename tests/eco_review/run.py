#!/usr/bin/env python3
# Review of the top's spare cells and revision field

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "common"))
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[1] / "scripts"))
from cells import build_cell_library
from change_lists import ChangeLists
from design import Netlist, read_def, read_lef_directions, read_lef_sizes, read_text
from edits import edit_netlist, edit_placements, expected_outcomes, read_edit
from revision_ties import read_package
from simulation import (ROOT, CheckError, command_template, finish, macro_models, main_guard, require_file,
                        say, simulate, write_file_list)
import structure
from structure import Results

BENCH = HERE / "eco_review_tb.sv"
FAMILIES = ("netlist", "layout", "simulation")
SHIFT_CYCLES = 300
MBIST_CYCLES = 3000


def write_probes(path, flops):
    lines = ["// Pins of the spare flops", "", "module spare_probes (",
             f"  output logic [{len(flops) - 1}:0] qn,", f"  output logic [{len(flops) - 1}:0] si,",
             f"  output logic [{len(flops) - 1}:0] clk", ");", ""]
    for index, name in enumerate(flops):
        lines.append(f"  assign qn[{index}] = eco_review_tb.dut.{name}.QN;")
        lines.append(f"  assign si[{index}] = eco_review_tb.dut.{name}.SI;")
        lines.append(f"  assign clk[{index}] = eco_review_tb.dut.{name}.CLK;")
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


def judge_scan(lines, chains, flops, results):
    """Judge the flush of the top chains and what the capture left in the spare flops."""
    words = {"load": ({}, {}), "unload": ({}, {})}
    for line in lines:
        fields = line.split()
        if len(fields) == 5 and fields[0] == "SCAN" and fields[2] in words:
            table = words[fields[2]][0 if fields[1] == "IN" else 1]
            table[int(fields[3])] = fields[4]
    scan_in, scan_out = words["load"]
    if len(scan_in) != SHIFT_CYCLES or len(words["unload"][1]) != SHIFT_CYCLES:
        raise CheckError("the simulation printed too few shift cycles")

    def out_bit(table, cycle, port):
        return table[cycle][63 - port]

    def in_bit(cycle, port):
        return (int(scan_in[cycle], 16) >> port) & 1

    # Compare each top chain's output with its input delayed by the traced length
    wrong = []
    for port in structure.TOP_CHAINS:
        length = len(chains[port]["flops"])
        inverted = chains[port]["inverted"]
        bad = [n for n in range(length, SHIFT_CYCLES) if out_bit(scan_out, n, port) != str(in_bit(n - length, port) ^ inverted)]
        if bad or length >= SHIFT_CYCLES:
            wrong.append(f"scan_out[{port}]: {len(bad)} of {SHIFT_CYCLES - length} bits wrong for {length} flops")
    results.record("scan-flush", not wrong,
                   f"{len(structure.TOP_CHAINS) - len(wrong)} of {len(structure.TOP_CHAINS)} top chains give "
                   f"their input back after their traced length" + "".join(f"\n     {line}" for line in wrong[:8]))

    # Find each spare's captured 0 at scan_out after the flops behind it
    unload = words["unload"][1]
    position = {}
    for port in structure.TOP_CHAINS:
        for index, name in enumerate(chains[port]["flops"]):
            position[name] = (port, index, len(chains[port]["flops"]), chains[port]["after"][name])
    wrong = []
    for name in flops:
        if name not in position:
            wrong.append(f"{name} is on no top chain")
            continue
        port, index, length, after = position[name]
        cycle = length - 1 - index
        want = str(1 ^ (after & 1))
        got = out_bit(unload, cycle, port)
        if got != want:
            wrong.append(f"{name} (scan_out[{port}], {cycle} shifts) shows {got}, expected {want}")
    results.record("scan-capture-out", not wrong,
                   f"{len(flops) - len(wrong)} of {len(flops)} spare flops show a captured 0 at scan_out"
                   + "".join(f"\n     {line}" for line in wrong[:8]))


def run():
    parser = argparse.ArgumentParser(description="Check the spare cells and revision field of the top.")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "top" / "final.v"))
    parser.add_argument("--quad-netlist", default=str(ROOT / "build" / "quad" / "final.v"))
    parser.add_argument("--def", dest="def_path", default=str(ROOT / "build" / "top" / "final.def"))
    parser.add_argument("--chains", help="chain file to compare with the netlist's stitching")
    parser.add_argument("--lefs", required=True, help="cell, macro and partition LEF files")
    parser.add_argument("--package", default=str(ROOT / "rtl" / "common" / "mdc_pkg.sv"),
                        help="RTL package whose IDCODE_VALUE gives the revision")
    parser.add_argument("--revision", type=lambda text: int(text, 0), help="revision in place of the RTL's")
    parser.add_argument("--eco-lists", nargs="*", default=[], help="change lists applied to the top")
    parser.add_argument("--max-distance", type=float, default=5.0, help="um between the cells of a pair")
    parser.add_argument("--families", default=",".join(FAMILIES))
    parser.add_argument("--edit", help="edit file applied to the netlist and layout before the checks")
    parser.add_argument("--out", default=str(ROOT / "build" / "tests" / "eco_review"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()
    families = args.families.split(",")
    results = Results(say)

    # Take the revision and the other ID fields from the RTL
    idcode, lsb, width = read_package(args.package)
    mask = ((1 << width) - 1) << lsb
    if args.revision is None:
        args.revision = (idcode & mask) >> lsb
    say(f"{args.package}: IDCODE 0x{idcode:08X}, revision 0x{(idcode & mask) >> lsb:X}; "
        f"expecting revision 0x{args.revision:X}")

    # Read the views
    lefs = args.lefs.split()
    directions = read_lef_directions(lefs)
    sizes = read_lef_sizes(lefs)
    text = read_text(args.netlist)
    edit = read_edit(args.edit) if args.edit else []
    outcomes = expected_outcomes(edit)
    for words in edit:
        if words[0] == "revision" and words[1] == "flip":
            args.revision ^= int(words[2], 0)
        elif words[0] == "revision":
            args.revision = int(words[1], 0)
    if edit:
        say(f"applying {args.edit}, which must fail {sorted(k for k, v in outcomes.items() if not v) or 'nothing'}"
            f" and pass {sorted(k for k, v in outcomes.items() if v) or 'nothing'}")
        text = edit_netlist(text, "blackcap_mdc", directions, edit)
    netlist = Netlist(text, "blackcap_mdc", directions)
    say(f"{args.netlist}: {len(netlist.cells)} cells")

    # Require an edit to keep every cell of the base
    if edit:
        base = Netlist(read_text(args.netlist), "blackcap_mdc", directions)
        changed = sorted(name for name in set(base.cells) | set(netlist.cells)
                         if base.cells.get(name) != netlist.cells.get(name))
        results.record("same-base-cells", not changed,
                       f"{len(changed)} cells added, removed or changed by the edit")

    # Check the netlist
    groups = structure.spare_groups(netlist)
    if not groups:
        raise CheckError("the netlist has no spare cells")
    if "netlist" in families:
        structure.check_groups(netlist, results)
    lists = ChangeLists(args.eco_lists)
    say(f"change lists: {' '.join(args.eco_lists) or 'none'}, {len(lists.moves)} pin moves")
    named = lists.named_spares()
    flops = sorted(name for members in groups.values() for name, cell in members.items()
                   if structure.is_scan_flop(cell) and name not in named)
    chains = None
    if "netlist" in families:
        structure.check_changes(netlist, lists, results)
        structure.check_inputs_and_outputs(netlist, groups, results, lists)
        structure.check_flops(netlist, groups, results, lists)
        structure.check_revision(netlist, args.revision, results)
    if "netlist" in families or "simulation" in families:
        chains = structure.check_chains(netlist, groups, args.chains if "netlist" in families else None, results)

    # Check the layout
    if "layout" in families:
        def wanted(name):
            return name.startswith("spare_") or name.startswith("g_revision")
        placements, nets = read_def(args.def_path, wanted)
        placements = edit_placements(placements, edit)
        structure.check_layout(netlist, groups, placements, nets, sizes, args.max_distance, results)

    # Simulate reset, MBIST, the TAP, the register port and scan
    if "simulation" in families:
        template = command_template("SIM_NETLIST")
        out = Path(args.out) / (Path(args.edit).stem if args.edit else "base")
        out.mkdir(parents=True, exist_ok=True)
        netlist_path = out / "top.v" if edit else Path(args.netlist)
        if edit:
            netlist_path.write_text(text)
        expected_id = (idcode & ~mask) | (args.revision << lsb)
        settings = out / "eco_settings.sv"
        settings.write_text(f"package eco_settings;\n  localparam int SPARES = {len(flops)};\n"
                            f"  localparam int SHIFT_CYCLES = {SHIFT_CYCLES};\n"
                            f"  localparam int MBIST_CYCLES = {MBIST_CYCLES};\n"
                            f"  localparam bit [31:0] EXPECTED_ID = 32'h{expected_id:08X};\nendpackage\n")
        probes = out / "spare_probes.sv"
        write_probes(probes, flops)
        cells = build_cell_library(out)
        sources = [settings, netlist_path, require_file(args.quad_netlist, "partition netlist")]
        sources += macro_models(ROOT / "rtl") + [probes, BENCH]
        file_list = write_file_list(out / "files.f", sources, [cells])
        code, lines = simulate(template, file_list, "eco_review_tb", args.seed, out / "sim.log", args.timeout,
                               "ECO DONE", lambda line: line.startswith(("ECO STEP", "ECO FIGURE")))
        for line in lines:
            match = re.match(r"ECO CHECK (\S+) (PASS|FAIL) (.*)", line)
            if match:
                results.record(match.group(1).replace("_", "-"), match.group(2) == "PASS", match.group(3))
        if any(line.startswith("ECO TIMEOUT") for line in lines):
            raise CheckError("the bench's watchdog ended the run")
        judge_scan(lines, chains, flops, results)
        if code != 0:
            results.record("simulator", False, f"exit code {code}")

    # An edited input passes when every check that it names ends as it says
    failed = sorted(name for name, passed in results.outcome.items() if not passed)
    if outcomes:
        unknown = sorted(set(outcomes) - set(results.outcome))
        if unknown:
            raise CheckError(f"the edit names checks that did not run: {unknown}")
        wrong = 0
        for name, keep in sorted(outcomes.items()):
            right = results.outcome[name] == keep
            wrong += not right
            verdict = ("passed" if results.outcome[name] else "failed") + " on the edited input"
            say(f"{'pass' if right else 'FAIL'}  {name} {verdict}{', as it must' if right else ''}")
        finish(len(outcomes) - wrong, wrong)
    finish(len(results.outcome) - len(failed), len(failed))


if __name__ == "__main__":
    main_guard(run)
