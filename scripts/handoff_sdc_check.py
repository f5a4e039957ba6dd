#!/usr/bin/env python3
# Warnings of the hand-off constraints on the final netlists, and the files that they read

import argparse
import re
import sys
from pathlib import Path

MARK = "handoff_sdc: "
WARNING = re.compile(r"\bWARNING\b|^Warning\b", re.IGNORECASE)
UNMATCHED = re.compile(r"not found|no valid objects", re.IGNORECASE)


def say(message):
    print(f"handoff_sdc_check: {message}", flush=True)


def check_log(path, inside):
    """Give the files read, the unmatched names and other warnings raised while each was read, the files
    that the constraints read outside the folders inside, and the problems of the session."""
    if not path.exists():
        return [], [], [], [], [f"no log {path}"]
    files = []
    unmatched = []
    warnings = []
    outside = []
    problems = []
    current = None
    finished = False
    noted = 0
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith(MARK + "opens "):
            noted += 1
            read = Path(line[len(MARK + "opens "):]).resolve()
            if not any(read.is_relative_to(folder) for folder in inside):
                outside.append(f"{Path(current or '').name}: reads {read}")
        elif line.startswith(MARK + "runs "):
            outside.append(f"{Path(current or '').name}: runs {line[len(MARK + 'runs '):]}")
        elif line.startswith(MARK + "reading "):
            current = line[len(MARK + "reading "):]
            files.append(current)
        elif line.startswith(MARK + "read "):
            if line[len(MARK + "read "):] != current:
                problems.append(f"unmatched marker: {line}")
            current = None
        elif line.startswith(MARK + "done"):
            finished = True
        elif line.startswith("Error") or "[ERROR" in line:
            problems.append(line.strip())
        elif current is not None and WARNING.search(line):
            found = unmatched if UNMATCHED.search(line) else warnings
            found.append(f"{Path(current).name}: {line.strip()}")
    if current is not None:
        problems.append(f"reading {current} did not end")
    if not files:
        problems.append("no constraint file was read")
    if not finished:
        problems.append("the session did not finish")
    if inside and files and not noted:
        problems.append("no file read by the constraints was noted")
    return files, unmatched, warnings, outside, problems


def main():
    parser = argparse.ArgumentParser(description="Check the logs of the hand-off constraint sessions.")
    parser.add_argument("--out", required=True, help="table of the results")
    parser.add_argument("--inside", action="append", default=[],
                        help="folder that the constraints may read from, such as the hand-off folder and the kit; "
                             "with none given, what they read is not judged")
    parser.add_argument("logs", nargs="+", help="LABEL=LOG for each session")
    args = parser.parse_args()
    inside = [Path(folder).resolve() for folder in args.inside]

    rows = []
    notes = []
    failed = 0
    for item in args.logs:
        label, _, log = item.partition("=")
        files, unmatched, warnings, outside, problems = check_log(Path(log), inside)
        if not inside:
            outside = []
        status = "FAIL" if unmatched or outside or problems else "PASS"
        failed += status == "FAIL"
        rows.append((label, " ".join(Path(file).name for file in files), len(unmatched), len(outside),
                     len(warnings), status))
        say(f"{label}: {status}, {len(unmatched)} unmatched names, {len(outside)} reads outside, "
            f"{len(warnings)} other warnings")
        for line in unmatched + outside + problems:
            say(f"  {line}")
        notes += [f"{label}: {line}" for line in unmatched + outside + warnings + problems]

    # Write the table
    header = ("session", "files read", "unmatched", "outside", "other warnings", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines.append(f"{len(rows) - failed} passed, {failed} failed")
    if inside:
        lines.append("The constraints may read only files in " + " and ".join(map(str, inside)))
    lines += ["", "Warnings raised and files read outside while the files were read:"] + (notes or ["none"])
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    say(f"{len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
