#!/usr/bin/env python3
"""Wall time of each flow stage, from the ORFS logs of one or more variant folders."""
import pathlib
import re
import sys

ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")


def seconds(log):
    found = None
    for line in log.read_text(errors="replace").splitlines():
        match = ELAPSED.search(line)
        if match:
            hours, minutes, secs = match.groups()
            found = int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stage_times.py LOG_FOLDER...")
    failed = False
    for folder in map(pathlib.Path, sys.argv[1:]):
        logs = sorted(folder.glob("*.log"))
        if not logs:
            print(f"STAGE TIMES FAIL: no logs in {folder}")
            failed = True
            continue
        total = 0.0
        print(folder)
        for log in logs:
            value = seconds(log)
            if value is None:
                print(f"  {log.stem:32s} no elapsed time")
                continue
            total += value
            print(f"  {log.stem:32s} {value / 60:7.1f} min")
        print(f"  {'total':32s} {total / 60:7.1f} min")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
