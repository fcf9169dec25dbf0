#!/usr/bin/env python3
"""A deliberate test bug: the top's slow timing model gives m_axis_tvalid half of its
clock-to-output delay, as a model written from a stale layout might."""

import re
from pathlib import Path

path = Path("build/views/nylon_dwc_slow.lib")
text = path.read_text()
start = re.search(r"\bpin\s*\(\s*\"?m_axis_tvalid\"?\s*\)\s*\{", text)
if not start:
    raise SystemExit(f"{path} has no pin m_axis_tvalid")

# The pin's group ends where its braces balance.
depth, end = 0, start.end() - 1
for end in range(start.end() - 1, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
pin = text[start.start():end + 1]


def halve(match):
    numbers = re.sub(r"[-+0-9.eE]+", lambda number: f"{float(number.group()) / 2:g}", match.group(2))
    return match.group(1) + numbers


parts = re.split(r"(?=\btiming\s*\(\s*\)\s*\{)", pin)
count = 0
for index, part in enumerate(parts):
    if re.search(r'related_pin\s*:\s*"clk_core"', part):
        parts[index], tables = re.subn(r"(\b(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)", halve, part)
        count += tables
damaged = "".join(parts)
if not count:
    raise SystemExit(f"{path}: m_axis_tvalid has no clock-to-output table")
path.write_text(text[:start.start()] + damaged + text[end + 1:])
print(f"halved {count} delay tables of m_axis_tvalid")
