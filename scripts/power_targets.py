#!/usr/bin/env python3
# Power and drop of every mode against the release targets

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = {"mdc_quadrant": "partition", "blackcap_mdc": "top"}
TEST_MODES = ("mbist", "shift", "capture")
DROP = re.compile(r"^([0-9.]+) %")


def say(message):
    print(f"power_targets: {message}", flush=True)


def read_run(path):
    """Give the power and the drop of each rail of one run, or a problem."""
    if not path.exists():
        return None, f"no report {path}"
    try:
        report = json.loads(path.read_text())
        checks = report["checks"]
        power = float(report["figures"]["power_mw"])
        if checks["power"]["status"] != "pass":
            return None, f"{path}: power check {checks['power']['status']}"
        drops = {}
        for item in checks["ir"]["items"]:
            if not item["name"].startswith("drop/"):
                continue
            match = DROP.match(item["text"])
            if not match:
                return None, f"{path}: unparsed drop item {item['text']!r}"
            drops[item["name"][len("drop/"):]] = float(match.group(1))
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, f"{path}: unreadable ({error})"
    if set(drops) != {"VDD", "VSS"}:
        return None, f"{path}: drop of {sorted(drops)} only"
    return {"power": power, "drops": drops}, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"))
    parser.add_argument("--testpower", type=Path, default=Path("build/testpower"))
    parser.add_argument("--partition-peak-mw", type=float, default=55.0)
    parser.add_argument("--top-peak-mw", type=float, default=266.0)
    parser.add_argument("--partition-drop-pct", type=float, default=0.25)
    parser.add_argument("--top-drop-pct", type=float, default=1.90)
    arguments = parser.parse_args()

    peak_target = {"mdc_quadrant": arguments.partition_peak_mw, "blackcap_mdc": arguments.top_peak_mw}
    drop_target = {"mdc_quadrant": arguments.partition_drop_pct, "blackcap_mdc": arguments.top_drop_pct}
    rows = []
    misses = []
    for design, level in LEVELS.items():
        say(f"reading the runs of {design}")
        peak, problem = read_run(arguments.signoff / design / "report.json")
        if problem:
            misses.append(problem)
            continue
        runs = [("functional peak", peak)]
        for mode in TEST_MODES:
            run, problem = read_run(arguments.testpower / f"{design}_{mode}_power" / "report.json")
            if problem:
                misses.append(problem)
                continue
            runs.append((mode, run))

        # Judge each run
        for mode, run in runs:
            verdicts = []
            if mode == "functional peak":
                if run["power"] > peak_target[design]:
                    verdicts.append(f"power over {peak_target[design]} mW")
            elif run["power"] > peak["power"]:
                verdicts.append(f"power over the functional peak ({peak['power']:.2f} mW)")
            for rail, drop in sorted(run["drops"].items()):
                if drop > drop_target[design]:
                    verdicts.append(f"{rail} drop over {drop_target[design]}%")
            rows.append((level, mode, run, verdicts))
            misses += [f"{level} {mode}: {verdict}" for verdict in verdicts]

    # Report
    print(f"{'level':10} {'mode':16} {'power mW':>9} {'of peak':>8} {'VDD %':>7} {'VSS %':>7}  verdict")
    for level, mode, run, verdicts in rows:
        peak = next(r for l, m, r, v in rows if l == level and m == "functional peak")
        print(f"{level:10} {mode:16} {run['power']:9.2f} {run['power'] / peak['power']:8.2f} "
              f"{run['drops']['VDD']:7.3f} {run['drops']['VSS']:7.3f}  {'; '.join(verdicts) or 'met'}")
    for miss in misses:
        say(f"MISS {miss}")
    say(f"{len(rows)} runs read, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
