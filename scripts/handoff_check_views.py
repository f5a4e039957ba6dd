#!/usr/bin/env python3
# Checks of the hand-off LEF and Liberty views

import argparse
import re
import statistics
import subprocess
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]


def say(message):
    print(f"handoff_check_views: {message}", flush=True)


def block(text, start):
    """Give the text inside the braces that open at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def liberty_pins(path, design):
    """Give each signal pin's direction and, for outputs, the late clock-to-output delay at the smallest
    slew and load, the larger of rise and fall."""
    text = path.read_text()
    cell = re.search(rf'cell\s*\(\s*"?{design}"?\s*\)', text)
    if not cell:
        raise ValueError(f"no cell {design}")
    body = block(text, cell.start())
    pins = {}
    for found in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', body):
        pin = block(body, found.start())
        direction = re.search(r"direction\s*:\s*(\w+)", pin).group(1)
        delay = None
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", pin):
            group = block(pin, timing.start())
            if "sdf_cond" in group or not re.search(r"timing_type\s*:\s*(rising|falling)_edge", group):
                continue
            for table in ("cell_rise", "cell_fall"):
                values = re.search(rf"{table}\s*\([^)]*\)\s*\{{\s*values\s*\(\s*\"([-0-9.eE]+)", group)
                if values:
                    delay = max(delay or 0.0, float(values.group(1)))
        pins[found.group(1)] = (direction, delay)
    return pins


def lef_pins(path, design):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {design}")
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", macro.group(1))
    names = re.findall(r"^\s*PIN\s+(\S+)", macro.group(1), re.M)
    return (float(size.group(1)), float(size.group(2))) if size else None, set(names)


def read_in_sta(path, work):
    """Read one Liberty file in sta and give the problems seen."""
    script = work / f"read_{path.stem}.tcl"
    script.write_text(f"read_liberty {path}\nputs \"handoff_check_views: cells [llength [get_lib_cells */*]]\"\n")
    result = subprocess.run(["sta", "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                            timeout=600)
    output = result.stdout + result.stderr
    (work / f"read_{path.stem}.log").write_text(output)
    problems = [line for line in output.splitlines() if re.search(r"error|warning", line, re.I)]
    if result.returncode or "handoff_check_views: cells 1" not in output:
        problems.append(f"sta exit {result.returncode}, cell count line missing")
    return problems


def check_level(folder, design, work, lines):
    failed = 0
    libs = {corner: folder / f"{design}_{corner}.lib" for corner in CORNERS}
    lef = folder / f"{design}.lef"

    # Read each Liberty file on its own
    pins = {}
    for corner, path in libs.items():
        problems = read_in_sta(path, work) if path.exists() else [f"missing {path}"]
        if not problems:
            try:
                pins[corner] = liberty_pins(path, design)
            except (ValueError, AttributeError) as error:
                problems.append(f"unparsed: {error}")
        status = "FAIL" if problems else "PASS"
        failed += bool(problems)
        lines.append(f"{design} {corner} liberty read: {status}"
                     + (f", {len(pins[corner])} pins" if corner in pins else ""))
        lines += [f"  {problem}" for problem in problems[:10]]

    # Compare the abstract's pins with the timing views'
    try:
        size, names = lef_pins(lef, design)
        signal = set(pins.get("SS", {}))
        missing = sorted(signal - names)
        extra = sorted(names - signal - {"VDD", "VSS"})
        status = "FAIL" if missing or extra or not size else "PASS"
        lines.append(f"{design} lef: {status}, {size[0]} x {size[1]} um, {len(names)} pins, "
                     f"{len(missing)} Liberty pins missing, {len(extra)} extra")
        lines += [f"  missing {name}" for name in missing[:10]] + [f"  extra {name}" for name in extra[:10]]
    except (OSError, ValueError, TypeError) as error:
        status = "FAIL"
        lines.append(f"{design} lef: FAIL, {error}")
    failed += status == "FAIL"

    # Clock to output must fall from SS to TT to FF on every output
    if len(pins) != len(CORNERS):
        lines.append(f"{design} clock to output: FAIL, not every corner was read")
        return failed + 1
    outputs = {name: [pins[corner].get(name, ("", None))[1] for corner in CORNERS]
               for name, (direction, delay) in pins["SS"].items() if direction == "output" and delay is not None}
    wrong = [name for name, (slow, typical, fast) in outputs.items()
             if None in (typical, fast) or not slow > typical > fast]
    status = "FAIL" if wrong or not outputs else "PASS"
    failed += status == "FAIL"
    if outputs:
        ratios = [fast / slow for slow, _, fast in outputs.values() if fast is not None]
        worst = max(outputs, key=lambda name: outputs[name][0])
        lines.append(f"{design} clock to output: {status}, {len(outputs)} outputs, {len(wrong)} out of order, "
                     f"FF/SS median {statistics.median(ratios):.2f}; slowest {worst} "
                     + " ".join(f"{corner} {value:.1f} ps" for corner, value in zip(CORNERS, outputs[worst])))
    else:
        lines.append(f"{design} clock to output: FAIL, no clocked output arcs")
    lines += [f"  out of order {name}: {outputs[name]}" for name in wrong[:10]]
    return failed


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of each level.")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--out", required=True, help="report")
    parser.add_argument("designs", nargs="+")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    lines = []
    failed = 0
    for design in args.designs:
        say(f"checking {design}")
        failed += check_level(Path(args.handoff) / design, design, work, lines)
    lines.append(f"{failed} failed")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
