#!/usr/bin/env python3
"""Power of the sparse throughput run beside the peak workload's, per level and for the whole design."""

import argparse
import json
import re
import sys
from pathlib import Path

COPIES = 4
RUN = re.compile(r" on the run (\S+), mode")


class ReportError(Exception):
    pass


def power(folder, expected):
    """Total power in mW and the run that gave it, from a sign-off output folder."""
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
        milliwatts = float(report["figures"]["power_mw"])
        items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"cannot read the power in {path}: {error}")
    run = RUN.search(items.get("total", ""))
    if not run:
        raise ReportError(f"{path} does not say which run gave the power")
    if expected not in run.group(1):
        raise ReportError(f"{path} has the power of the run {run.group(1)}, not of a {expected} run")
    return milliwatts, run.group(1)


def own_power(folder, block):
    """The top's own power in mW: every instance but the partition copies, which count with their own runs."""
    path = Path(folder) / "power" / "instances.tsv"
    try:
        rows = [line.split("\t") for line in path.read_text().splitlines()[1:]]
        return 1e3 * sum(float(row[5]) for row in rows if row[1] != block)
    except (OSError, ValueError, IndexError) as error:
        raise ReportError(f"cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition_peak", help="sign-off folder of the partition's peak-workload run")
    parser.add_argument("partition_sparse", help="sign-off folder of the partition's sparse run")
    parser.add_argument("top_peak", help="sign-off folder of the top's peak-workload run")
    parser.add_argument("top_sparse", help="sign-off folder of the top's sparse run")
    parser.add_argument("--block", default="dwc_part")
    arguments = parser.parse_args()

    try:
        partition_peak, peak_run = power(arguments.partition_peak, "workload")
        partition_sparse, sparse_run = power(arguments.partition_sparse, "sparse")
        power(arguments.top_peak, "workload")
        power(arguments.top_sparse, "sparse")
        top_peak = own_power(arguments.top_peak, arguments.block)
        top_sparse = own_power(arguments.top_sparse, arguments.block)
    except ReportError as error:
        print(f"POWER FAIL: {error}")
        return 1

    # The partition's run measures one copy, which stands for all four.
    rows = [
        (f"{arguments.block}, one copy", partition_peak, partition_sparse),
        ("top logic", top_peak, top_sparse),
        ("whole design", top_peak + COPIES * partition_peak, top_sparse + COPIES * partition_sparse),
    ]
    print(f"runs: {peak_run} (peak workload) and {sparse_run} (sparse)")
    print(f"{'':<20} {'peak mW':>10} {'sparse mW':>10} {'sparse/peak':>12}")
    for label, peak, sparse in rows:
        ratio = f"{sparse / peak:.3f}" if peak > 0 else "-"
        print(f"{label:<20} {peak:>10.2f} {sparse:>10.2f} {ratio:>12}")

    higher = [label for label, peak, sparse in rows if sparse > peak]
    if higher:
        print(f"POWER NOTE: the sparse run draws more in: {', '.join(higher)}, so its IR drop is reported as well")
    else:
        print("POWER NOTE: the peak workload draws the most at every level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
