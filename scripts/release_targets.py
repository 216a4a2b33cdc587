#!/usr/bin/env python3
"""Release 1.1 targets against release 1.0, from a whole sign-off run and the final DEF."""

import argparse
import json
import re
import sys

# Release 1.0, whole sign-off run on route-D1 (run record "Whole sign-off run on route-D1")
RELEASE_1_0 = {
    "hold_cells": 3027,
    "instances": 67326,
    "setup_slack_ns": 0.036123,
    "hold_slack_ns": 0.002306,
    "power_mw": 56.3152,
    "cell_area_um2": 9732.31,
    "wire_length_um": 552120,
}

HOLD_CELL_LIMIT = 1200
SETUP_FLOOR_NS = 0.030


def def_instances(path):
    """Placed instances without fill, and the hold cells among them."""
    instances = 0
    hold_cells = 0
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            name, master = match.groups()
            if master.startswith("FILLER"):
                continue
            instances += 1
            if re.fullmatch(r"hold\d+", name):
                hold_cells += 1
    if not inside:
        raise SystemExit(f"release_targets: no COMPONENTS section in {path}")
    return instances, hold_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the whole sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of that run")
    args = parser.parse_args()

    with open(args.report) as report_file:
        report = json.load(report_file)
    figures = report.get("figures", {})
    missing = [name for name in ("setup_slack_ns", "hold_slack_ns", "power_mw", "cell_area_um2",
                                 "wire_length_um") if name not in figures]
    if missing:
        print(f"release_targets: {args.report} lacks {', '.join(missing)}")
        return 1
    instances, hold_cells = def_instances(args.def_path)
    base = RELEASE_1_0
    spared = base["hold_cells"] - hold_cells
    fallen = base["instances"] - instances

    rows = [
        ("hold cells", f"at most {HOLD_CELL_LIMIT:,}", f"{base['hold_cells']:,}", f"{hold_cells:,}",
         hold_cells <= HOLD_CELL_LIMIT),
        ("instances, fall against hold cells spared", f"fall >= {spared:,}", f"{base['instances']:,}",
         f"{instances:,} (fall {fallen:,})", fallen >= spared),
        ("hold at FF (ps)", f">= {base['hold_slack_ns'] * 1000:+.1f}", f"{base['hold_slack_ns'] * 1000:+.1f}",
         f"{figures['hold_slack_ns'] * 1000:+.1f}", figures["hold_slack_ns"] >= base["hold_slack_ns"]),
        ("setup, func at SS (ps)", f">= {SETUP_FLOOR_NS * 1000:+.1f}", f"{base['setup_slack_ns'] * 1000:+.1f}",
         f"{figures['setup_slack_ns'] * 1000:+.1f}", figures["setup_slack_ns"] >= SETUP_FLOOR_NS),
        ("power (mW)", "lower", f"{base['power_mw']:.3f}", f"{figures['power_mw']:.3f}",
         figures["power_mw"] < base["power_mw"]),
        ("cell area (um2)", "lower", f"{base['cell_area_um2']:,.1f}", f"{figures['cell_area_um2']:,.1f}",
         figures["cell_area_um2"] < base["cell_area_um2"]),
        ("wire length (um)", "lower", f"{base['wire_length_um']:,.0f}", f"{figures['wire_length_um']:,.0f}",
         figures["wire_length_um"] < base["wire_length_um"]),
    ]
    if figures["setup_slack_ns"] < base["setup_slack_ns"]:
        print("note: setup is below release 1.0's; the run record names the path")

    width = max(len(row[0]) for row in rows)
    print(f"{'target':<{width}}  {'bound':>18}  {'release 1.0':>12}  {'this run':>22}  verdict")
    misses = 0
    for name, bound, before, after, met in rows:
        print(f"{name:<{width}}  {bound:>18}  {before:>12}  {after:>22}  {'met' if met else 'MISSED'}")
        misses += not met
    print(f"release-targets: {len(rows) - misses} of {len(rows)} met")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
