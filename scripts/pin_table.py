#!/usr/bin/env python3
"""Pin table of the block from its final DEF, as an rst fragment for the integration notes."""

import argparse
import os
import re
import sys
from collections import Counter

EDGE_ORDER = {"west": 0, "east": 1, "south": 2, "north": 3}
NUMBER = r"-?\d+(?:\.\d+)?"


def pins_section(path):
    units = None
    die = None
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                die = [float(value) for value in re.findall(NUMBER, line)]
            elif words[0] == "PINS":
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside:
                lines.append(line.strip())
    if units is None or die is None or not lines:
        sys.exit(f"pin_table: {path} has no units, die area or pins")
    x1, y1, x2, y2 = (value / units for value in die[:4])
    return units, (x1, y1, x2, y2), " ".join(lines)


def place(rect, origin, orient):
    # Shapes are given relative to the placement point and turned by its orientation
    x1, y1, x2, y2 = rect
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    corners = [turns[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = sorted(point[0] + origin[0] for point in corners)
    ys = sorted(point[1] + origin[1] for point in corners)
    return xs[0], ys[0], xs[1], ys[1]


def read_pins(text, units):
    pins = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        ports = []
        for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
            rects = re.findall(rf"\+ LAYER (\S+)(?: \+ \w+ \S+)* \(\s*({NUMBER})\s+({NUMBER})\s*\)"
                               rf"\s*\(\s*({NUMBER})\s+({NUMBER})\s*\)", port)
            placed = re.search(rf"\+ (?:FIXED|PLACED|COVER) \(\s*({NUMBER})\s+({NUMBER})\s*\)\s*(\w+)", port)
            if not rects or placed is None:
                sys.exit(f"pin_table: {name} is not placed")
            origin = (float(placed.group(1)), float(placed.group(2)))
            shapes = [(layer, [value / units for value in place([float(v) for v in values], origin,
                                                                 placed.group(3))])
                      for layer, *values in rects]
            ports.append(shapes)
        pins.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "ports": ports,
        })
    return pins


def edge_of(box, die):
    x1, y1, x2, y2 = box
    touching = []
    if abs(x1 - die[0]) < 1e-6:
        touching.append("west")
    if abs(x2 - die[2]) < 1e-6:
        touching.append("east")
    if abs(y1 - die[1]) < 1e-6:
        touching.append("south")
    if abs(y2 - die[3]) < 1e-6:
        touching.append("north")
    return touching


def bus_key(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def table(caption, header, widths, rows):
    lines = [f".. csv-table:: {caption}", f"   :header: {', '.join(header)}",
             f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    lines += ["   " + ", ".join(row) for row in rows]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--run", required=True, help="name of the layout run, for the captions")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, text = pins_section(args.def_path)
    pins = read_pins(text, units)

    # Signal pins
    faults = []
    signal_rows = []
    by_edge_layer = Counter()
    sizes = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["ports"]) != 1 or len(pin["ports"][0]) != 1:
            faults.append(f"{pin['name']} has more than one shape")
            continue
        layer, box = pin["ports"][0][0]
        x1, y1, x2, y2 = box
        if x1 < die[0] - 1e-6 or y1 < die[1] - 1e-6 or x2 > die[2] + 1e-6 or y2 > die[3] + 1e-6:
            faults.append(f"{pin['name']} reaches outside the die")
            continue
        edges = edge_of(box, die)
        if len(edges) != 1:
            faults.append(f"{pin['name']} touches {len(edges)} die edges")
            continue
        edge = edges[0]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        along = y if edge in ("west", "east") else x
        across = (x2 - x1, y2 - y1) if edge in ("south", "north") else (y2 - y1, x2 - x1)
        by_edge_layer[(edge, layer)] += 1
        sizes.setdefault((edge, layer), set()).add(tuple(round(value, 3) for value in across))
        signal_rows.append((EDGE_ORDER[edge], along, bus_key(pin["name"]),
                            [pin["name"], pin["direction"], edge, layer, f"{x:.3f}", f"{y:.3f}"]))
    if faults:
        sys.exit("pin_table: " + "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else ""))

    # Supply straps
    # A supply pin holds all its straps in one port, so shapes that overlap in x make one strap.
    strap_rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = []
        for layer, box in sorted((shape for port in pin["ports"] for shape in port), key=lambda item: item[1][0]):
            if straps and straps[-1][0] == layer and box[0] < straps[-1][1][2]:
                merged = straps[-1][1]
                straps[-1] = (layer, [min(merged[0], box[0]), min(merged[1], box[1]),
                                      max(merged[2], box[2]), max(merged[3], box[3])])
            else:
                straps.append((layer, list(box)))
        for layer, (x1, y1, x2, y2) in straps:
            strap_rows.append((x1, [pin["name"], layer, f"{(x1 + x2) / 2:.3f}", f"{x2 - x1:.3f}",
                                    f"{y1:.3f}", f"{y2:.3f}"]))

    summary_rows = []
    for (edge, layer), count in sorted(by_edge_layer.items(), key=lambda item: (EDGE_ORDER[item[0][0]], item[0][1])):
        shape = " or ".join(f"{width:.3f} x {depth:.3f}" for width, depth in sorted(sizes[(edge, layer)]))
        summary_rows.append([edge, layer, str(count), shape])

    source = os.path.basename(args.def_path)
    lines = [
        f".. Generated by scripts/pin_table.py (make pin-table) from {source} of layout {args.run}.",
        "   Rerun it on a new layout, don't edit.",
        "",
        "Positions are the centres of the pin shapes, in µm from the die's lower left corner.",
        "",
    ]
    lines += table(f"Pins by edge and layer, layout {args.run} (width along the edge x depth, µm)",
                   ["Edge", "Layer", "Pins", "Shape"], [12, 10, 10, 30], summary_rows)
    lines += table(f"Supply straps, layout {args.run} (µm)",
                   ["Net", "Layer", "x centre", "Width", "y from", "y to"], [10, 10, 14, 10, 12, 12],
                   [row for _, row in sorted(strap_rows, key=lambda item: item[0])])
    lines += table(f"Signal pins, layout {args.run} (µm)",
                   ["Pin", "Direction", "Edge", "Layer", "x", "y"], [34, 14, 12, 10, 14, 14],
                   [row for *_, row in sorted(signal_rows, key=lambda item: item[:3])])
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    counts = Counter(edge for edge, _ in by_edge_layer.elements())
    print(f"pin_table: {len(signal_rows)} signal pins ({', '.join(f'{counts[e]} {e}' for e in EDGE_ORDER if counts[e])}),"
          f" {len(strap_rows)} supply straps, from {args.def_path}")


if __name__ == "__main__":
    main()
