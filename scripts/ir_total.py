#!/usr/bin/env python3
"""Static IR drop per rail at 1.25 times a run's power, by default the peak workload's, in the top logic and at every partition copy, against 3%."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
SCALE = 1.25
DROP = re.compile(r"^([-+0-9.eE]+) %.*?(?:, ([-+0-9.eE]+) mV at (.*))?$")
RUN = re.compile(r" on the run (\S+), mode")
COPY_POWER = r"each {block} counts with the ([0-9.]+) mW of its own run"
SUPPLY = re.compile(r"^Supply voltage\s*:\s*([-+0-9.eE]+) V", re.MULTILINE)


class ReportError(Exception):
    pass


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
        report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    return report


def drops(path, report, expected):
    """Drop per supply net, in percent of the supply, and where it is worst, from a sign-off report."""
    checks = report["checks"]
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


def milliwatts(path, report):
    try:
        return float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError) as error:
        raise ReportError(f"{path} gives no power_mw figure: {error}")


def copy_power(path, report, block):
    """The power that the top's run gives each copy of the block, in mW."""
    pattern = re.compile(COPY_POWER.format(block=re.escape(block)))
    for note in report["checks"].get("power", {}).get("notes", []):
        match = pattern.search(note)
        if match:
            return float(match.group(1))
    raise ReportError(f"{path}: the power check does not say what power each {block} copy draws")


def copies(folder, block):
    """Instance names of the block's copies, from the top's power/instances.tsv."""
    path = Path(folder) / "power" / "instances.tsv"
    try:
        with path.open(newline="") as stream:
            names = [row["instance"] for row in csv.DictReader(stream, delimiter="\t") if row["cell"] == block]
    except (OSError, KeyError, csv.Error) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if not names:
        raise ReportError(f"{path} lists no instance of {block}")
    return sorted(names)


def supply(folder, nets):
    """The supply in volts, from the solver's logs of the nets, and which net carries it."""
    found = {}
    for net in nets:
        path = Path(folder) / "ir" / f"{net}.log"
        try:
            match = SUPPLY.search(path.read_text())
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error}")
        if not match:
            raise ReportError(f"{path} gives no supply voltage")
        found[net] = float(match.group(1))
    powered = [net for net, volts in found.items() if volts > 0]
    if len(powered) != 1:
        raise ReportError(f"expected one powered net among {sorted(found)}, found {powered}")
    return found[powered[0]], powered[0]


def pin_drops(folder, net, names, volts, powered):
    """The top's drop at each copy's supply terminal of a net, in percent of the supply.

    The solver joins every pin shape of a copy to one terminal node through a 1 mOhm link, so
    the node's voltage is the voltage that the copy's pins share."""
    path = Path(folder) / "ir" / f"{net}.voltage.csv"
    found = {}
    try:
        with path.open(newline="") as stream:
            for row in csv.DictReader(stream):
                if row["Instance"] in names and row["Terminal"] == net:
                    voltage = float(row["Voltage"])
                    drop = volts - voltage if net == powered else voltage
                    found[row["Instance"]] = 100.0 * drop / volts
    except (OSError, KeyError, ValueError, csv.Error) as error:
        raise ReportError(f"cannot read {path}: {error}")
    missing = sorted(set(names) - set(found))
    if missing:
        raise ReportError(f"{path} has no {net} terminal of {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition", help="the partition's build/signed/NAME/report.json")
    parser.add_argument("top", help="the top's build/signed/NAME/report.json, beside its ir/ and power/ folders")
    parser.add_argument("--run", default="workload", help="part of the name of the run that must give the power")
    parser.add_argument("--block", default="dwc_part")
    arguments = parser.parse_args()

    try:
        partition_report = read_report(arguments.partition)
        top_report = read_report(arguments.top)
        partition, partition_run = drops(arguments.partition, partition_report, arguments.run)
        top, top_run = drops(arguments.top, top_report, arguments.run)
        if partition.keys() != top.keys():
            raise ReportError(f"the levels have different rails: {sorted(partition)} and {sorted(top)}")
        partition_mw = milliwatts(arguments.partition, partition_report)
        top_mw = milliwatts(arguments.top, top_report)
        each_mw = copy_power(arguments.top, top_report, arguments.block)
        top_folder = Path(arguments.top).parent
        names = copies(top_folder, arguments.block)
        volts, powered = supply(top_folder, sorted(top))
        at_pins = {net: pin_drops(top_folder, net, names, volts, powered) for net in sorted(top)}
    except ReportError as error:
        print(f"IR FAIL: {error}")
        return 1

    # A cell in a copy sees the top's drop at the copy's supply pins plus the copy's own drop,
    # which the partition's run measured from ideal pins at its own power. Static drop is
    # proportional to current, so the copy's own drop is scaled to the power that the top's run
    # gives it, and every figure to 1.25 times.
    ratio = each_mw / partition_mw
    print(f"runs: {top_run} for the top ({top_mw:.2f} mW in all), {partition_run} for the partition "
          f"({partition_mw:.2f} mW); each {arguments.block} copy draws {each_mw:.2f} mW in the top's run, "
          f"so its own drop is scaled by {ratio:.4f}")
    print(f"supply {volts:g} V; drops in % of it")
    print(f"{'rail':<5} {'where':<10} {'top %':>7} {'own %':>7} {'sum %':>7} {'x1.25 %':>8} {'limit %':>8}")
    failed = []
    for net in sorted(top):
        rows = [("top", top[net][0], 0.0)]
        rows += [(name, at_pins[net][name], partition[net][0] * ratio) for name in names]
        for where, top_drop, own in rows:
            total = SCALE * (top_drop + own)
            own_text = f"{own:>7.3f}" if where != "top" else f"{'-':>7}"
            print(f"{net:<5} {where:<10} {top_drop:>7.3f} {own_text} {top_drop + own:>7.3f} {total:>8.3f} {LIMIT_PCT:>8.1f}")
            if round(total, 6) >= LIMIT_PCT:
                failed.append(f"{net} {where} {total:.2f}%")
    for net in sorted(top):
        print(f"{net} worst in the partition at {partition[net][1] or '?'}, in the top at {top[net][1] or '?'}")

    if failed:
        print(f"IR FAIL: {', '.join(failed)} at {SCALE:g} times the power of {top_run}, at or over {LIMIT_PCT:g}%")
        return 1
    print(f"IR PASS: every rail under {LIMIT_PCT:g}% at {SCALE:g} times the power of {top_run}, "
          f"in the top logic and at {', '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
