#!/usr/bin/env python3
"""List the hand-off views with their sizes, and fail if one is missing or empty."""

import argparse
import os
import sys

MADE_BY = {
    ".gds": "make gds, the merged GDS of final.def with cells and macros",
    ".v": "flow/finish.tcl, the netlist of the final layout without fillers and taps",
    ".lef": "flow/views_layout.tcl, then scripts/lef_tracks.py (checked by scripts/lef_check.py)",
    ".spef": "flow/views_layout.tcl, extracted with the kit's one set of rules, for every corner",
    ".lib": "flow/views.tcl, one corner a session",
    ".sdc": "flow/views_sdc.tcl, then scripts/sdc_reasons.py (read back by scripts/sdc_readback.tcl)",
    "readback.txt": "scripts/liberty_readback.tcl and scripts/readback_table.py",
    "rule_report.txt": "flow/rule_report.py on final.def, with the rules of flow/rules.py",
    "rules.py": "derives the reserved tracks, clock layers and padded cells from the kit",
    "rule_report.py": "checks a routed DEF against those rules",
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("views", nargs="+")
parser.add_argument("--dir", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

rows = []
missing = []
for name in args.views:
    path = os.path.join(args.dir, name)
    size = os.path.getsize(path) if os.path.exists(path) else 0
    if size == 0:
        missing.append(name)
    made_by = next((text for key, text in MADE_BY.items() if name.endswith(key)), "")
    rows.append((name, f"{size:,}", made_by))

widths = [max(len(row[index]) for row in rows) for index in range(2)]
lines = [f"{name.ljust(widths[0])}  {size.rjust(widths[1])}  {made_by}" for name, size, made_by in rows]
text = "\n".join(lines) + "\n"
print(text, end="")
with open(args.output, "w") as handle:
    handle.write(text)
if missing:
    sys.exit(f"view_list: missing or empty: {' '.join(missing)}")
