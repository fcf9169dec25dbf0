#!/usr/bin/env python3
"""Dates the committed sources back by content, so that a fresh checkout rebuilds only what changed."""
import hashlib
import os
import subprocess
import sys


def main():
    # A fresh checkout dates every file anew, and make and the flows' restart lists would then
    # rebuild both layouts from synthesis. A file whose content matches RECORD gets its recorded
    # date back, and any other file is recorded with the date it has now.
    if len(sys.argv) != 2:
        sys.exit("usage: source_dates.py RECORD")
    record = os.path.abspath(sys.argv[1])
    root = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True,
                          cwd=os.path.dirname(os.path.abspath(__file__)), check=True).stdout.strip()
    listed = subprocess.run(["git", "ls-files", "-z"], capture_output=True, cwd=root,
                            check=True).stdout.decode().split("\0")

    known = {}
    if os.path.exists(record):
        with open(record) as stream:
            for line in stream:
                digest, stamp, path = line.rstrip("\n").split(" ", 2)
                known[path] = (digest, int(stamp))

    kept = 0
    lines = []
    for path in sorted(name for name in listed if name):
        full = os.path.join(root, path)
        if os.path.islink(full) or not os.path.isfile(full):
            continue
        with open(full, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
        stamp = os.stat(full).st_mtime_ns
        if path in known and known[path][0] == digest:
            if known[path][1] != stamp:
                os.utime(full, ns=(stamp, known[path][1]))
                kept += 1
            stamp = known[path][1]
        lines.append(f"{digest} {stamp} {path}\n")

    os.makedirs(os.path.dirname(record), exist_ok=True)
    with open(record + ".new", "w") as stream:
        stream.writelines(lines)
    os.replace(record + ".new", record)
    if kept:
        print(f"source_dates: {kept} unchanged files dated back to their recorded dates")


if __name__ == "__main__":
    main()
