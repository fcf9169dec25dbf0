#!/usr/bin/env python3
"""A deliberate test bug: the top's bump map keeps only the first pad of each rail (four feed points),
so the static drop of every run rises far over the limit."""

import re
from pathlib import Path

path = Path("signoff/nylon_dwc_bumps.toml")
text = path.read_text()
POINT = r'\["M9", [-0-9.]+, [-0-9.]+\]'


def thin(match):
    points = re.findall(POINT, match.group(2))
    if len(points) < 8:
        raise SystemExit(f"{path}: {match.group(1)} has only {len(points)} feed points")
    return f"{match.group(1)} = [{', '.join(points[:4])}]"


text, count = re.subn(r"^(sources\.\w+) = \[(.*)\]$", thin, text, flags=re.M)
if count != 2:
    raise SystemExit(f"{path}: expected two rails, found {count}")
path.write_text(text)
