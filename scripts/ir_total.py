#!/usr/bin/env python3
"""Static IR drop per rail through both levels at 1.25 times a run's power, by default the peak workload's, against 3%."""

import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
SCALE = 1.25
DROP = re.compile(r"^([-+0-9.eE]+) %.*?(?:, ([-+0-9.eE]+) mV at (.*))?$")
RUN = re.compile(r" on the run (\S+), mode")


class ReportError(Exception):
    pass


def drops(path, expected):
    """Drop per supply net, in percent of the supply, and where it is worst, from a sign-off report."""
    try:
        report = json.loads(Path(path).read_text())
        checks = report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if "ir" not in checks:
        raise ReportError(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")

    # The drop must come from the named run's power, by default the peak workload's.
    power = {item["name"]: item["text"] for item in checks.get("power", {}).get("items", [])}
    run = RUN.search(power.get("total", ""))
    if not run:
        raise ReportError(f"{path} does not say which run gave the power")
    if expected not in run.group(1):
        raise ReportError(f"{path} has the power of the run {run.group(1)}, not of a {expected} run")

    found = {}
    for item in checks["ir"].get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = DROP.match(item["text"])
        if item["status"] == "error" or not match:
            raise ReportError(f"{path}: no drop was measured on {net} ({item['text']})")
        found[net] = (float(match.group(1)), match.group(3) or "")
    if not found:
        raise ReportError(f"{path}: the ir check gives no drop for any net")
    return found, run.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition", help="the partition's build/signoff/NAME/report.json")
    parser.add_argument("top", help="the top's build/signoff/NAME/report.json")
    parser.add_argument("--run", default="workload", help="part of the name of the run that must give the power")
    arguments = parser.parse_args()

    try:
        partition, partition_run = drops(arguments.partition, arguments.run)
        top, top_run = drops(arguments.top, arguments.run)
        if partition.keys() != top.keys():
            raise ReportError(f"the levels have different rails: {sorted(partition)} and {sorted(top)}")
    except ReportError as error:
        print(f"IR FAIL: {error}")
        return 1

    # The partition's drop is counted from its own supply pins, and the top's analysis draws the
    # partition's current through those pins. A cell in a copy therefore sees the top's drop at the
    # pins plus its own, and the top's worst drop bounds every copy's pins, so the sum bounds all
    # four copies. Static drop is proportional to current, so it scales with power.
    print(f"power from the runs {partition_run} (partition) and {top_run} (top)")
    print(f"{'rail':<6} {'partition %':>12} {'top %':>8} {'sum %':>8} {'x1.25 %':>8} {'limit %':>8}")
    failed = []
    for net in sorted(top):
        own, top_drop = partition[net][0], top[net][0]
        total = SCALE * (own + top_drop)
        print(f"{net:<6} {own:>12.3f} {top_drop:>8.3f} {own + top_drop:>8.3f} {total:>8.3f} {LIMIT_PCT:>8.1f}")
        if round(total, 6) > LIMIT_PCT:
            failed.append(f"{net} {total:.2f}%")
    for net in sorted(top):
        print(f"{net} worst in the partition at {partition[net][1] or '?'}, in the top at {top[net][1] or '?'}")

    if failed:
        print(f"IR FAIL: {', '.join(failed)} at {SCALE:g} times the power of {top_run}, over {LIMIT_PCT:g}%")
        return 1
    print(f"IR PASS: every rail at most {LIMIT_PCT:g}% at {SCALE:g} times the power of {top_run}, "
          "in the top logic and in every partition copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
