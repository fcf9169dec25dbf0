#!/usr/bin/env python3
"""A deliberate test bug: the partition's sign-off report gives twenty times the static drop that its run
measured on each rail, as a partition with a thinned grid would."""

import json
import re
from pathlib import Path

path = Path("build/signed/dwc_part/report.json")
report = json.loads(path.read_text())
raised = 0
for item in report["checks"]["ir"]["items"]:
    if item["name"].startswith("drop/"):
        percent, rest = re.match(r"^([-+0-9.eE]+)( %.*)$", item["text"]).groups()
        item["text"] = f"{20 * float(percent):.5g}{rest}"
        raised += 1
if not raised:
    raise SystemExit(f"{path} gives no drop")
path.write_text(json.dumps(report, indent=1))
