#!/usr/bin/env python3
# Manifest of the hand-off folder

import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SKIPPED = {"work", "MANIFEST.csv"}


def say(message):
    print(f"handoff_manifest: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        while block := reader.read(1 << 22):
            digest.update(block)
    return digest.hexdigest()


def commit():
    """Give HEAD, marked -dirty when a tracked file differs from it."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                             capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-dirty" if changes.stdout.strip() else "")


def record_path(handoff, file):
    return handoff / "work" / "made" / (str(file.resolve().relative_to(handoff.resolve())) + ".json")


def record(handoff, rule, files):
    """Note what made each file and from which commit, keeping the note of a file whose content is unchanged."""
    head = commit()
    for name in files:
        file = Path(name)
        if not file.is_file():
            raise SystemExit(f"handoff_manifest: ERROR: {file} was not made")
        note = record_path(handoff, file)
        total = sha256(file)
        if note.exists():
            old = json.loads(note.read_text())
            if old["sha256"] == total and old["made_by"] == rule:
                continue
        note.parent.mkdir(parents=True, exist_ok=True)
        note.write_text(json.dumps({"sha256": total, "made_by": rule, "commit": head}, indent=1) + "\n")


def write(handoff):
    """Write the manifest of every file in the folder. A file without a note, or changed since, fails."""
    rows = []
    problems = []
    for file in sorted(path for path in handoff.rglob("*") if path.is_file()):
        relative = file.relative_to(handoff)
        if relative.parts[0] in SKIPPED:
            continue
        note = record_path(handoff, file)
        total = sha256(file)
        if not note.exists():
            problems.append(f"{relative}: no note of what made it")
            continue
        made = json.loads(note.read_text())
        if made["sha256"] != total:
            problems.append(f"{relative}: changed since it was made")
            continue
        rows.append([str(relative), total, file.stat().st_size, made["made_by"], made["commit"]])
    for problem in problems:
        say(f"ERROR: {problem}")
    if problems:
        return 1
    with open(handoff / "MANIFEST.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["file", "sha256", "bytes", "made_by", "commit"])
        writer.writerows(rows)
    commits = sorted({row[4] for row in rows})
    say(f"{len(rows)} files in {handoff / 'MANIFEST.csv'}, built from {', '.join(commits)}")
    return 0


def verdict(reports):
    """Pass only if every report exists and ends with no failure."""
    failed = []
    for name in reports:
        report = Path(name)
        lines = report.read_text().splitlines() if report.exists() else []
        if report.name == "mbist_result.txt":
            passed = bool(lines) and lines[0] == "result PASS"
        else:
            totals = [found.group(1) for line in lines if (found := re.fullmatch(r"(?:\d+ passed, )?(\d+) failed", line))]
            passed = bool(totals) and totals[-1] == "0"
        say(f"{'PASS' if passed else 'FAIL'} {report}" + ("" if lines else " (missing)"))
        if not passed:
            failed.append(str(report))
    say(f"{len(reports) - len(failed)} reports passed, {len(failed)} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Note the makers of hand-off files, or write the manifest.")
    parser.add_argument("action", choices=["record", "write", "verdict"])
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--rule", help="what made the files (record)")
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()
    handoff = Path(args.handoff)
    if args.action == "record":
        if not args.rule or not args.files:
            parser.error("record needs --rule and files")
        record(handoff, args.rule, args.files)
        return 0
    if args.action == "verdict":
        return verdict(args.files)
    return write(handoff)


if __name__ == "__main__":
    sys.exit(main())
