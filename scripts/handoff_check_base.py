#!/usr/bin/env python3
"""Hand-off views against those of the base release"""

import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare hand-off files with the base release by SHA-256.")
    parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("FILE", "SHA256"),
                        help="a file that must equal the base's")
    parser.add_argument("--replaced", nargs=2, action="append", default=[], metavar=("FILE", "SHA256"),
                        help="a file that the change must have replaced")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    failed = 0
    for kind, entries in (("same", arguments.same), ("replaced", arguments.replaced)):
        for name, base in entries:
            path = Path(name)
            if not path.exists():
                lines.append(f"{kind} {name}: FAIL, missing")
                failed += 1
                continue
            now = digest(path)
            equal = now == base
            passed = equal if kind == "same" else not equal
            state = "equal to the base" if equal else "differs from the base"
            lines.append(f"{kind} {name}: {'PASS' if passed else 'FAIL'}, {state} ({now[:12]} against {base[:12]})")
            failed += not passed
    checked = len(arguments.same) + len(arguments.replaced)
    if not checked:
        lines.append("no files given: FAIL")
        failed = 1
    lines.append(f"{checked - failed} passed, {failed} failed")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
