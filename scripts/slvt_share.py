#!/usr/bin/env python3
"""SLVT share of the cells of a netlist, against the specification's limit of 35%."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 35.0
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
# Fill, decap and taps are not counted, as in the sign-off placement figure.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def modules(paths):
    """Own cells by flavour, and child module instances, of every module in the netlists."""
    cells, children = {}, {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        bodies = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S)
        if not bodies:
            raise ValueError(f"{path} holds no module")
        for name, body in bodies:
            if name in cells:
                raise ValueError(f"module {name} is defined twice")
            own, used = Counter(), Counter()
            for statement in body.split(";"):
                match = INSTANCE.match(statement)
                if not match or match.group(1) in KEYWORDS:
                    continue
                kit = KIT_CELL.match(match.group(1))
                if kit:
                    if not PHYSICAL.match(kit.group(1)):
                        own[kit.group(2)] += 1
                else:
                    used[match.group(1)] += 1
            cells[name], children[name] = own, used
    return cells, children


def total(name, cells, children, seen=()):
    if name in seen:
        raise ValueError(f"module {name} instantiates itself")
    counts = Counter(cells[name])
    for child, copies in children[name].items():
        if child in cells:
            for flavour, count in total(child, cells, children, seen + (name,)).items():
                counts[flavour] += copies * count
    return counts


def share(counts):
    cells = sum(counts.values())
    return 100.0 * counts["SL"] / cells if cells else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="one level's netlist, or a top's with its blocks' netlists")
    arguments = parser.parse_args()

    try:
        for path in arguments.netlists:
            if not Path(path).is_file():
                raise ValueError(f"{path} does not exist")
        cells, children = modules(arguments.netlists)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"SLVT FAIL: {error}")
        return 1

    used = {child for counts in children.values() for child in counts}
    tops = [name for name in cells if name not in used]
    unknown = sorted({child for counts in children.values() for child in counts if child not in cells})

    print(f"{'level':<24} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>8}")
    rows = [(name, cells[name], "own") for name in cells]
    rows += [(name, total(name, cells, children), "whole") for name in tops if children[name].keys() & cells.keys()]
    failed = []
    for name, counts, scope in rows:
        percent = share(counts)
        label = name if scope == "own" else f"{name} with its blocks"
        shown = "-" if percent is None else f"{percent:.1f}"
        print(f"{label:<24} {sum(counts.values()):>8} {counts['SL']:>8} {counts['L']:>8} {counts['R']:>8} {shown:>8}")
        if percent is None:
            failed.append(f"{label} has no standard cell")
        elif percent > LIMIT_PCT:
            failed.append(f"{label} is {percent:.1f}% SLVT")
    if unknown:
        print(f"not counted (macros, or blocks without a netlist): {', '.join(unknown)}")

    if failed:
        print(f"SLVT FAIL: {'; '.join(failed)}, over {LIMIT_PCT:g}%")
        return 1
    print(f"SLVT PASS: every level at most {LIMIT_PCT:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
