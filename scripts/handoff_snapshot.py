#!/usr/bin/env python3
# Copy of a routed level for the hand-off

import argparse
import hashlib
import json
import shutil
import sys
import time
from pathlib import Path

FILES = ["final.odb", "final.def", "final.v", "final_SS.spef", "final_TT.spef", "final_FF.spef", "final.gds"]
ATTEMPTS = 3
WAIT_S = 60


def say(message):
    print(f"handoff_snapshot: {message}", flush=True)


def stat_of(path):
    status = path.stat()
    return [status.st_size, status.st_mtime_ns]


def copy_with_sum(source, target):
    digest = hashlib.sha256()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        while block := reader.read(1 << 22):
            digest.update(block)
            writer.write(block)
    return digest.hexdigest()


def check_set(source, design):
    """Give the reasons why the level's files do not form one finished layout."""
    # A layout run writes finish.odb last, and the metal-only ECO stage its
    # log's last result line. The newer of the two made the files.
    written = [name for name in ("finish.odb", "eco.log") if (source / name).exists()]
    marker = max(written, key=lambda name: (source / name).stat().st_mtime_ns) if written else "finish.odb"
    problems = [f"{source / name} is missing" for name in FILES + [marker] if not (source / name).exists()]
    if problems:
        return problems
    mtime = {name: (source / name).stat().st_mtime_ns for name in FILES + [marker]}

    # Require a finished run
    if marker == "eco.log" and "result eco: done" not in (source / marker).read_text(errors="replace"):
        problems.append("eco.log has no result line of a finished ECO stage")
    if mtime[marker] < mtime["final.odb"]:
        problems.append(f"{marker} is older than final.odb, so a run is under way or failed")
    for name in ["final.def", "final.v"] + [f"final_{corner}.spef" for corner in ("SS", "TT", "FF")]:
        if abs(mtime[name] - mtime["final.odb"]) > 3600e9 or mtime[name] < mtime["final.odb"] - 60e9:
            problems.append(f"{name} was not written by the run that wrote final.odb")
    if mtime["final.gds"] < mtime["final.def"]:
        problems.append("final.gds is older than final.def, so it holds an earlier layout")

    # Check that the netlist holds the level
    with open(source / "final.v", errors="replace") as netlist:
        if not any(line.startswith(f"module {design}") for line in netlist):
            problems.append(f"final.v does not define {design}")
    return problems


def snapshot(source, design, out, cache):
    """Copy every file that changed since the last copy. Give the sums, or None if a source moved meanwhile."""
    before = {name: stat_of(source / name) for name in FILES}
    sums = {}
    copied = []
    for name in FILES:
        target = out / name
        known = cache.get(name)
        if known and known[:2] == before[name] and target.exists() and stat_of(target)[0] == known[0]:
            sums[name] = known[2]
            continue
        say(f"copying {source / name}")
        part = out / f"{name}.part"
        sums[name] = copy_with_sum(source / name, part)
        copied.append(name)

    # Keep the copies only if no source changed while they were read
    after = {name: stat_of(source / name) for name in FILES}
    if after != before or check_set(source, design):
        for name in copied:
            (out / f"{name}.part").unlink(missing_ok=True)
        return None
    for name in copied:
        (out / f"{name}.part").replace(out / name)
    for name in FILES:
        cache[name] = before[name] + [sums[name]]
    return sums


def main():
    parser = argparse.ArgumentParser(description="Copy a routed level's final files for the hand-off.")
    parser.add_argument("--source", required=True, help="level folder, for example build/quad")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True, help="folder of the level's hand-off")
    parser.add_argument("--record", required=True, help="sums of the copies, rewritten only when they change")
    args = parser.parse_args()
    source = Path(args.source)
    out = Path(args.out)
    record = Path(args.record)
    out.mkdir(parents=True, exist_ok=True)
    record.parent.mkdir(parents=True, exist_ok=True)

    cache_path = record.with_suffix(".cache")
    cache = json.loads(cache_path.read_text()) if cache_path.exists() else {}

    # Copy, and wait for a rebuild that rewrites the files under way
    for attempt in range(1, ATTEMPTS + 1):
        problems = check_set(source, args.design)
        if problems:
            for problem in problems:
                say(f"{source}: {problem}")
        else:
            sums = snapshot(source, args.design, out, cache)
            if sums is not None:
                break
            say(f"{source} changed while it was copied")
        if attempt < ATTEMPTS:
            say(f"trying again in {WAIT_S} s ({attempt} of {ATTEMPTS})")
            time.sleep(WAIT_S)
    else:
        say(f"ERROR: no steady set of final files in {source}")
        return 1
    cache_path.write_text(json.dumps(cache, indent=1) + "\n")

    # Rewrite the record only when a sum changed
    text = "".join(f"{sums[name]}  {source / name}\n" for name in FILES)
    if not record.exists() or record.read_text() != text:
        record.write_text(text)
        say(f"{args.design}: new copies recorded in {record}")
    else:
        say(f"{args.design}: copies up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
