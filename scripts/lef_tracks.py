#!/usr/bin/env python3
"""Open the reserved M7 tracks in a block's abstract LEF, obstructing only the tracks between them."""

import argparse
import math
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from lef_check import reserved_grid  # noqa: E402
from rule_report import Design, read_lefs  # noqa: E402


def strips(die, offset, pitch, track_pitch, width):
    """(x1, x2) in DEF units of each run of free tracks between two reserved ones, wire edges included."""
    x_low, _, x_high, _ = die
    half = width / 2
    found = []
    first = math.floor((x_low - offset) / pitch) - 1
    last = math.ceil((x_high - offset) / pitch)
    for index in range(first, last + 1):
        reserved = offset + index * pitch
        x1 = max(x_low, reserved + track_pitch - half)
        x2 = min(x_high, reserved + pitch - track_pitch + half)
        if x2 > x1:
            found.append((round(x1), round(x2)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the abstract with one obstruction over each used layer")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed block, whose shapes must stay covered")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF"))
    parser.add_argument("--tracks", default=os.environ.get("MAKE_TRACKS"))
    parser.add_argument("--lefs", nargs="+",
                        default=[os.environ.get("TECH_LEF", "")] + os.environ.get("SC_LEF", "").split()
                        + os.environ.get("ADDITIONAL_LEFS", "").split())
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layer, offset, pitch, width, track_pitch = reserved_grid(args.rules, args.tech_lef, args.tracks)

    # Block shapes on the layer
    layers, vias, masters, _ = read_lefs(args.lefs)
    design = Design(args.def_file, layers, vias, masters, layer)
    scale = design.scale
    runs = strips(design.die, offset * scale, pitch * scale, track_pitch * scale, width * scale)
    outside = []
    for shape in design.shapes:
        _, x1, y1, x2, y2, owner = shape
        inside = any(low <= x1 and x2 <= high for low, high in runs)
        if not inside or y1 < design.die[1] or y2 > design.die[3]:
            outside.append(shape)
    print(f"lef_tracks: {len(design.shapes)} block shapes on {layer}, {len(runs)} runs of free tracks,"
          f" {len(outside)} shapes outside them")
    for _, x1, y1, x2, y2, owner in outside[:10]:
        print(f"  {owner} at x {x1 / scale:.3f}..{x2 / scale:.3f}, y {y1 / scale:.3f}..{y2 / scale:.3f}")
    if outside:
        sys.exit("lef_tracks: the abstract would leave block shapes uncovered")

    # Obstruction on the layer
    rects = [f"     RECT  {low / scale:.3f} {design.die[1] / scale:.3f} {high / scale:.3f} {design.die[3] / scale:.3f} ;"
             for low, high in runs]
    lines = Path(args.lef).read_text().splitlines()
    out = []
    in_obstruction = replaced = skipping = False
    for line in lines:
        words = line.replace(";", " ").split()
        head = words[0] if words else ""
        if head == "OBS":
            in_obstruction = True
        elif in_obstruction and head == "END":
            in_obstruction = skipping = False
        elif in_obstruction and head == "LAYER":
            skipping = words[1] == layer
            if skipping:
                out.append(line)
                out.extend(rects)
                replaced = True
                continue
        if skipping and head in ("RECT", "POLYGON"):
            continue
        out.append(line)
    if not replaced:
        sys.exit(f"lef_tracks: {args.lef} has no obstruction on {layer}")
    Path(args.output).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
