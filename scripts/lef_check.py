#!/usr/bin/env python3
"""Fail if an abstract LEF puts an obstruction or a pin on a reserved M7 track."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from rules import routing_layers, track_grid  # noqa: E402


def reserved_grid(rules_path, tech_lef, make_tracks):
    """Layer, offset, pitch and wire width of the reserved tracks, and the layer's own track pitch, in um.

    The grid comes from the kit, as flow/rules.py finds it. The rule file only says which layer and how many
    tracks to a reserved one, and it must agree with the kit.
    """
    text = Path(rules_path).read_text()
    values = dict(re.findall(r"^set (rules_\w+) (\S+)$", text, re.M))
    layer = values["rules_reserved_layer"]
    every = round(float(values["rules_reserved_pitch"]) / float(values["rules_track_pitch"]))

    width = routing_layers(tech_lef)[layer]["width"]
    offset, pitch = track_grid(make_tracks, layer)
    stated = (float(values["rules_reserved_offset"]), float(values["rules_reserved_pitch"]),
              float(values["rules_reserved_width"]))
    if any(abs(a - b) > 1e-6 for a, b in zip(stated, (offset, pitch * every, width))):
        sys.exit(f"lef_check: {rules_path} gives {stated} for {layer}, the kit gives"
                 f" ({offset}, {pitch * every}, {width}); rerun flow/rules.py")
    return layer, offset, pitch * every, width, pitch


def lef_shapes(path):
    """(owner, layer, x1, y1, x2, y2) of every rectangle in the LEF's macros, in um."""
    shapes = []
    owner = layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            owner = "pin " + words[1]
        elif words[0] == "OBS":
            owner = "obstruction"
        elif words[0] == "LAYER" and owner:
            layer = words[1]
        elif words[0] == "POLYGON" and owner:
            sys.exit(f"lef_check: {path}:{number} has a polygon, which this check does not read")
        elif words[0] == "RECT" and owner:
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)][-4:]
            x1, y1, x2, y2 = numbers
            shapes.append((owner, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] == "END" and owner and (owner.endswith(" " + words[-1]) or owner == "obstruction"):
            owner = layer = None
    return shapes


def on_tracks(x1, x2, offset, pitch, half):
    """Centres of the reserved tracks whose wires touch [x1, x2], edges included."""
    first = math.ceil((x1 - half - offset) / pitch - 1e-9)
    last = math.floor((x2 + half - offset) / pitch + 1e-9)
    return [offset + index * pitch for index in range(first, last + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--rules", required=True, help="the Tcl rule file that flow/rules.py writes")
    parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF"))
    parser.add_argument("--tracks", default=os.environ.get("MAKE_TRACKS"))
    args = parser.parse_args()

    layer, offset, pitch, width, _ = reserved_grid(args.rules, args.tech_lef, args.tracks)
    shapes = [shape for shape in lef_shapes(args.lef) if shape[1] == layer]
    hits = []
    for owner, _, x1, y1, x2, y2 in shapes:
        centres = on_tracks(x1, x2, offset, pitch, width / 2)
        if centres:
            hits.append((owner, x1, y1, x2, y2, centres))

    name = os.path.basename(args.lef)
    print(f"{name}: {layer} tracks {width:.3f} um wide every {pitch:.3f} um from {offset:.3f} um are reserved")
    print(f"{name}: {len(shapes)} shapes on {layer}, {len(hits)} on a reserved track")
    for owner, x1, y1, x2, y2, centres in hits[:10]:
        where = f"the track at {centres[0]:.3f}" if len(centres) == 1 else \
            f"{len(centres)} tracks from {centres[0]:.3f} to {centres[-1]:.3f}"
        print(f"  {owner} at x {x1:.3f}..{x2:.3f}, y {y1:.3f}..{y2:.3f} covers {where}")
    if len(hits) > 10:
        print(f"  and {len(hits) - 10} more")
    if not any(owner == "obstruction" for owner, *_ in shapes):
        print(f"{name}: no obstruction on {layer}, so the block's own wires there are not covered")
        sys.exit(1)
    sys.exit(1 if hits else 0)


if __name__ == "__main__":
    main()
