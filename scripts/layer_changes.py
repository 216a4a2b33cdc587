#!/usr/bin/env python3
"""Count the wire and via shapes of two routed DEFs by layer, and list the layers that differ."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class DefError(Exception):
    pass


def via_layers(text):
    """Cut layer of each via that the DEF defines, by via name."""
    layers = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for block in section.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", block)
            if name:
                cuts = re.findall(r"\+ LAYERS \S+ (\S+) \S+", block)
                rects = re.findall(r"\+ RECT (\S+)", block)
                layers[name.group(1)] = cuts[0] if cuts else (rects[1] if len(rects) > 2 else "via")
    return layers


def shapes(path, section_name):
    """Every routed shape of one section as (layer, text), with each point resolved."""
    text = Path(path).read_text()
    match = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.S | re.M)
    if match is None:
        raise DefError(f"{path} has no {section_name} section")
    defined = via_layers(text)
    result = Counter()
    for block in match.group(1).split(";\n"):
        net = re.match(r"\s*-\s+(\S+)", block)
        if net is None:
            if block.strip():
                raise DefError(f"{path}: unreadable {section_name} entry: {block.strip()[:60]}")
            continue
        routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", block)[1:]
        for piece in routing:
            words = " ".join(piece.split())
            if not words:
                continue
            layer = words.split()[0]
            points = POINT.findall(words)
            last = None
            resolved = []
            for x, y in points:
                x = last[0] if x == "*" else x
                y = last[1] if y == "*" else y
                last = (x, y)
                resolved.append((x, y))
            tail = POINT.sub("", words).split()[1:]
            via = [word for word in tail if word in defined or re.match(r"^(VIA|via|V\d)", word)]
            width = [word for word in tail if re.fullmatch(r"\d+", word)]
            if len(resolved) >= 2:
                result[(layer, f"{net.group(1)} {layer} {width} {resolved[:2]}")] += 1
            for name in via:
                cut = defined.get(name, name)
                result[(f"via {cut}", f"{net.group(1)} {name} {resolved[-1] if resolved else ''}")] += 1
            rect = re.search(r"RECT \(([^)]*)\) \(([^)]*)\)", words)
            if rect:
                result[(layer, f"{net.group(1)} {layer} rect {rect.groups()}")] += 1
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="routed DEF before the change")
    parser.add_argument("final", help="routed DEF after it")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        for section in ("NETS", "SPECIALNETS"):
            before = shapes(args.start, section)
            after = shapes(args.final, section)
            layers = sorted({layer for layer, _ in before} | {layer for layer, _ in after})
            lines.append(f"{section}: shapes by layer, start, final, removed, added")
            changed = []
            for layer in layers:
                old = Counter({key: count for key, count in before.items() if key[0] == layer})
                new = Counter({key: count for key, count in after.items() if key[0] == layer})
                removed = sum((old - new).values())
                added = sum((new - old).values())
                lines.append(f"  {layer:10s} {sum(old.values()):9d} {sum(new.values()):9d} {removed:8d} {added:8d}")
                if removed or added:
                    changed.append(layer)
            lines.append(f"{section}: changed layers {' '.join(changed) if changed else 'none'}")
    except (OSError, DefError) as error:
        lines.append(f"layer_changes: FAIL cannot read the DEFs: {error}")
        failed = True
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.output:
        Path(args.output).write_text(report)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
