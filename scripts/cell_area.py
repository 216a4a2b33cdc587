#!/usr/bin/env python3
"""Standard-cell area of a final DEF, with the spare cells' share, used and unused, stated apart.

Fill and tap cells and the register files are left out. A spare counts as used where the spare
list (scripts/spare_list.py) of the same DEF marks it so; without that report every spare counts
as one group.
"""

import argparse
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def def_components(path):
    components = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append(match.groups())
    if not inside:
        raise SystemExit(f"cell_area: no COMPONENTS section in {path}")
    return components


def used_spares(path):
    used = set()
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) >= 4 and words[0].startswith("spare_") and words[3] == "used":
                used.add(words[0])
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEF files")
    parser.add_argument("--spare-report", help="report of scripts/spare_list.py on the same DEF")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    used = used_spares(args.spare_report) if args.spare_report else None
    totals = {"cells": [0, 0.0], "spares used": [0, 0.0], "spares unused": [0, 0.0], "spares": [0, 0.0]}
    unknown = set()
    for name, master in def_components(args.def_path):
        if master.startswith(("FILLER", "TAPCELL")) or master.startswith("fakeregfile"):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        area = width * height
        totals["cells"][0] += 1
        totals["cells"][1] += area
        if name.startswith("spare_"):
            group = "spares" if used is None else ("spares used" if name in used else "spares unused")
            totals[group][0] += 1
            totals[group][1] += area
    if unknown:
        print(f"cell_area: masters without a LEF size: {', '.join(sorted(unknown))}")
        return 1
    cells, area = totals["cells"]
    print(f"cell_area: {cells:,} standard cells without fill, taps and register files, {area:,.1f} um2")
    for group in ("spares", "spares used", "spares unused"):
        count, group_area = totals[group]
        if count:
            print(f"cell_area: {group} {count:,} cells, {group_area:,.1f} um2 ({100 * group_area / area:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
