#!/usr/bin/env python3
"""Hold a routed DEF to the product's manufacturability rules: reserved M7 tracks, clock layers, padding."""

import argparse
import gzip
import math
import os
import re
import sys
from collections import defaultdict


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Rule file

def read_rules(path):
    text = read_text(path)
    values = dict(re.findall(r"^set (rules_\w+) ([^{\n]+)$", text, re.M))
    needed = ("rules_reserved_layer", "rules_reserved_offset", "rules_reserved_pitch",
              "rules_reserved_width", "rules_padding_sites")
    missing = [name for name in needed if name not in values]
    clock = re.search(r"^set rules_clock_layers \{([^}]*)\}", text, re.M)
    padded = re.search(r"^set rules_padded_masters \{([^}]*)\}", text, re.M)
    tree = re.search(r"^set rules_clock_tree_masters \{([^}]*)\}", text, re.M)
    if missing or clock is None or padded is None or tree is None or not tree.group(1).split():
        sys.exit(f"rule_report: {path} lacks {' '.join(missing) or 'the clock layers, clock tree cells or padded cells'}")
    return {
        "reserved_layer": values["rules_reserved_layer"].strip(),
        "reserved_offset": float(values["rules_reserved_offset"]),
        "reserved_pitch": float(values["rules_reserved_pitch"]),
        "reserved_width": float(values["rules_reserved_width"]),
        "padding_sites": int(values["rules_padding_sites"]),
        "clock_layers": set(clock.group(1).split()),
        "padded": set(padded.group(1).split()),
        "clock_tree_masters": set(tree.group(1).split()),
    }


# LEF

def read_lefs(paths):
    layers, vias, masters, sites = {}, {}, {}, {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*LAYER (\S+)\s*\n(.*?)^\s*END \1\b", text, re.S | re.M):
            body = match.group(2)
            if re.search(r"^\s*TYPE ROUTING", body, re.M):
                width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
                layers[match.group(1)] = float(width.group(1)) if width else 0.0
        for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1\b", text, re.S | re.M):
            vias[match.group(1)] = via_shapes(match.group(2), 1.0)
        for match in re.finditer(r"^SITE (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS ([\w ]+?)\s*;", body, re.M)
            output_names = []
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\b", body, re.S | re.M):
                use = re.search(r"^\s*USE (\w+)", pin.group(2), re.M)
                if use and use.group(1) not in ("SIGNAL", "CLOCK"):
                    continue
                direction = re.search(r"^\s*DIRECTION (\w+)", pin.group(2), re.M)
                if direction and direction.group(1) == "OUTPUT":
                    output_names.append(pin.group(1))
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "",
                "outputs": tuple(output_names),
            }
    return layers, vias, masters, sites


def via_shapes(body, scale):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 5 and words[0] == "RECT" and layer:
            x1, y1, x2, y2 = (float(value) * scale for value in words[1:5])
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return shapes


# DEF

def statements(lines):
    """Yield (section, words) for each statement of each section, a statement ending at ';'."""
    section = None
    words = []
    for line in lines:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        head = stripped.split()[0]
        if section is None:
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "FILLS", "NONDEFAULTRULES",
                        "BLOCKAGES", "REGIONS", "GROUPS", "TRACKS", "GCELLGRID", "PROPERTYDEFINITIONS"):
                if head in ("TRACKS", "GCELLGRID"):
                    yield head, stripped.replace(";", " ").split()
                    continue
                section = head
                words = []
                continue
            yield None, stripped.replace(";", " ").split()
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        for word in stripped.split():
            if word == ";":
                yield section, words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield section, words
                words = []
            else:
                words.append(word)


ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def transform(rect, origin, orientation, width, height):
    """Rectangle in a cell or pin's own frame, placed at origin with orientation (DEF rules)."""
    x1, y1, x2, y2 = rect
    ox, oy = origin

    def point(x, y):
        return {
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orientation]

    ax, ay = point(x1, y1)
    bx, by = point(x2, y2)
    return (ox + min(ax, bx), oy + min(ay, by), ox + max(ax, bx), oy + max(ay, by))


def pin_transform(rect, origin, orientation):
    x1, y1, x2, y2 = rect

    def point(x, y):
        return {
            "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
        }[orientation]

    ax, ay = point(x1, y1)
    bx, by = point(x2, y2)
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


def points_and_items(words):
    """Split routing words into points, via names and patches, keeping their order."""
    items = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            items.append(("point", words[index + 1:end]))
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            items.append(("rect", [float(value) for value in words[index + 2:end]]))
            index = end + 1
        elif word == "VIRTUAL":
            end = words.index(")", index)
            items.append(("virtual", words[index + 2:end]))
            index = end + 1
        elif word == "MASK":
            index += 2
        elif word == "DO":
            items.append(("array", words[index + 1:index + 7]))
            index += 7
        elif word in ORIENTATIONS and items and items[-1][0] == "via":
            index += 1
        else:
            items.append(("via", word))
            index += 1
    return items


class Design:
    def __init__(self, def_path, layers, vias, masters, kept_layer):
        self.kept_layer = kept_layer
        self.layers = layers
        self.vias = dict(vias)
        self.masters = masters
        self.scale = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.shapes = []              # (layer, x1, y1, x2, y2, owner) in DEF units, kept_layer only
        self.clock_nets = {}
        self.rule_widths = defaultdict(dict)
        self.net_rules = {}
        self.pins = {}
        with open(def_path) as handle:
            for section, words in statements(handle):
                self.take(section, words)
        if self.die is None or not self.components:
            sys.exit(f"rule_report: {def_path} has no die area or no components")

    def width(self, layer, rule=None):
        if rule and layer in self.rule_widths.get(rule, {}):
            return self.rule_widths[rule][layer]
        return self.layers.get(layer, 0.0) * self.scale

    def take(self, section, words):
        if not words:
            return
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.scale = float(words[3])
                self.vias = {name: [(layer, *(value * self.scale for value in box)) for layer, *box in shapes]
                             for name, shapes in self.vias.items()}
            elif words[0] == "DIEAREA":
                values = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = values[0::2], values[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                self.rows.append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            return
        if words[0] != "-":
            return
        name = words[1]
        if section == "COMPONENTS":
            self.take_component(name, words)
        elif section == "PINS":
            self.take_pin(name, words)
        elif section == "VIAS":
            self.take_via(name, words)
        elif section == "NONDEFAULTRULES":
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    self.rule_widths[name][words[index + 1]] = float(words[index + 3])
        elif section == "NETS":
            self.take_net(name, words, special=False)
        elif section == "SPECIALNETS":
            self.take_net(name, words, special=True)
        elif section == "FILLS":
            self.take_fill(words)

    def take_component(self, name, words):
        master = words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = float(words[index + 2]), float(words[index + 3])
                orientation = words[index + 5]
                width, height = self.masters.get(master, {"size": (0.0, 0.0)})["size"]
                width, height = width * self.scale, height * self.scale
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                self.components[name] = (master, x, y, x + width, y + height)
                return

    def take_pin(self, name, words):
        net = words[words.index("NET") + 1] if "NET" in words else name
        boxes = []
        origin, orientation = None, "N"
        index = 0
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                at = words.index("(", index)
                values = [float(words[at + 1]), float(words[at + 2]), float(words[at + 5]), float(words[at + 6])]
                boxes.append((layer, values))
                index = at + 8
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                origin = (float(words[index + 2]), float(words[index + 3]))
                orientation = words[index + 5]
                index += 6
                continue
            index += 1
        for layer, values in boxes:
            if origin is None:
                continue
            rect = pin_transform(values, origin, orientation)
            self.keep((layer, *rect, "pin " + name))
            self.pins.setdefault(net, []).append(rect)

    def take_via(self, name, words):
        shapes = []
        if "VIARULE" in words:
            options = {}
            index = 0
            while index < len(words):
                if words[index] == "+" and index + 1 < len(words):
                    key = words[index + 1]
                    values = []
                    index += 2
                    while index < len(words) and words[index] != "+":
                        values.append(words[index])
                        index += 1
                    options[key] = values
                else:
                    index += 1
            bottom, _, top = options["LAYERS"]
            cut_x, cut_y = (float(value) for value in options["CUTSIZE"])
            space_x, space_y = (float(value) for value in options["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (float(value) for value in options["ENCLOSURE"])
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (float(value) for value in options.get("ORIGIN", ["0", "0"]))
            offsets = [float(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                centre_x, centre_y = origin_x + offset_x, origin_y + offset_y
                shapes.append((layer, centre_x - half_x - enclosure_x, centre_y - half_y - enclosure_y,
                               centre_x + half_x + enclosure_x, centre_y + half_y + enclosure_y))
        else:
            for index, word in enumerate(words):
                if word == "RECT":
                    layer = words[index + 1]
                    values = [float(words[index + 3]), float(words[index + 4]),
                              float(words[index + 7]), float(words[index + 8])]
                    shapes.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3])))
        self.vias[name] = shapes

    def take_fill(self, words):
        if words[1] == "LAYER":
            layer = words[2]
            for index, word in enumerate(words):
                if word == "RECT":
                    values = [float(words[index + 2]), float(words[index + 3]),
                              float(words[index + 6]), float(words[index + 7])]
                    self.keep((layer, min(values[0], values[2]), min(values[1], values[3]),
                               max(values[0], values[2]), max(values[1], values[3]), "fill"))
        elif words[1] == "VIA":
            name = words[2]
            for item, value in points_and_items(words[3:]):
                if item == "point":
                    self.place_via(name, float(value[0]), float(value[1]), "fill", None)

    def keep(self, shape, net_shapes=None):
        if shape[0] == self.kept_layer:
            self.shapes.append(shape)
        if net_shapes is not None:
            net_shapes.append(shape)

    def place_via(self, name, x, y, owner, net_shapes):
        if name not in self.vias:
            sys.exit(f"rule_report: via {name} of {owner} is not defined")
        for layer, x1, y1, x2, y2 in self.vias[name]:
            self.keep((layer, x + x1, y + y1, x + x2, y + y2, owner), net_shapes)

    def take_net(self, name, words, special):
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index = words.index(")", index) + 1
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
        owner = ("special " if special else "net ") + name
        net_shapes = [] if use == "CLOCK" else None

        # Routing statements run from ROUTED (or FIXED, COVER, NOSHIELD) to the next keyword
        segments = []
        current = None
        for position in range(index, len(words)):
            word = words[position]
            previous = words[position - 1] if position else ""
            if previous == "+" and word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                current = []
                segments.append(current)
                continue
            if previous == "+" and word in ("RECT", "POLYGON") and special:
                current = [word]
                segments.append(current)
                continue
            if word == "+" and position + 1 < len(words) and words[position + 1] not in ("SHAPE", "MASK"):
                current = None
                continue
            if current is not None:
                current.append(word)

        for segment in segments:
            if segment and segment[0] == "RECT":
                values = [float(value) for value in segment[2:] if re.fullmatch(r"-?[\d.]+", value)]
                self.keep((segment[1], min(values[0], values[2]), min(values[1], values[3]),
                           max(values[0], values[2]), max(values[1], values[3]), owner), net_shapes)
                continue
            if segment and segment[0] == "POLYGON":
                values = [float(value) for value in segment[2:] if re.fullmatch(r"-?[\d.]+", value)]
                xs, ys = values[0::2], values[1::2]
                self.keep((segment[1], min(xs), min(ys), max(xs), max(ys), owner), net_shapes)
                continue
            for piece in " ".join(segment).split(" NEW "):
                self.take_wire(piece.split(), special, rule, owner, net_shapes)

        if use == "CLOCK" and not special:
            self.clock_nets[name] = {"connections": connections, "shapes": net_shapes}

    def take_wire(self, words, special, rule, owner, net_shapes):
        if not words:
            return
        layer = words[0]
        rest = words[1:]
        if special:
            width = float(rest[0])
            rest = rest[1:]
            while rest and rest[0] == "+":
                rest = rest[3:] if rest[1] == "SHAPE" or rest[1] == "MASK" else rest[2:]
        else:
            width = self.width(layer, rule)
            while rest and rest[0] in ("TAPER", "TAPERRULE", "STYLE"):
                rest = rest[1:] if rest[0] == "TAPER" else rest[2:]
        last = None
        via = None
        for item, value in points_and_items(rest):
            if item == "point":
                x = last[0] if value[0] == "*" else float(value[0])
                y = last[1] if value[1] == "*" else float(value[1])
                extension = float(value[2]) if len(value) > 2 else width / 2
                if last is not None:
                    half = width / 2
                    x1, x2 = sorted((last[0], x))
                    y1, y2 = sorted((last[1], y))
                    if x1 == x2:
                        shape = (layer, x1 - half, y1 - extension, x2 + half, y2 + extension, owner)
                    else:
                        shape = (layer, x1 - extension, y1 - half, x2 + extension, y2 + half, owner)
                    self.keep(shape, net_shapes)
                last = (x, y)
            elif item == "virtual":
                last = (float(value[0]), float(value[1]))
            elif item == "rect" and last is not None:
                self.keep((layer, last[0] + min(value[0], value[2]), last[1] + min(value[1], value[3]),
                           last[0] + max(value[0], value[2]), last[1] + max(value[1], value[3]), owner), net_shapes)
            elif item == "array" and via is not None:
                columns, rows, step_x, step_y = int(value[0]), int(value[2]), float(value[4]), float(value[5])
                for column in range(columns):
                    for row in range(rows):
                        if column or row:
                            self.place_via(via, last[0] + column * step_x, last[1] + row * step_y, owner, net_shapes)
            elif item == "via" and last is not None:
                via = value
                self.place_via(value, last[0], last[1], owner, net_shapes)
                # a via's top layer is where the next point without a layer continues
                top = [shape[0] for shape in self.vias[value] if shape[0] in self.layers]
                if top:
                    layer = top[-1] if top[-1] != layer else top[0]
                    width = self.width(layer, rule) if not special else width


# Checks

def reserved_tracks(design, rules, out):
    scale = design.scale
    layer = rules["reserved_layer"]
    offset = rules["reserved_offset"] * scale
    pitch = rules["reserved_pitch"] * scale
    half = rules["reserved_width"] * scale / 2
    hits = []
    counted = 0
    for shape in design.shapes:
        if shape[0] != layer:
            continue
        counted += 1
        _, x1, _, x2, _, owner = shape
        first = math.ceil((x1 - half - offset) / pitch - 1e-9)
        centre = offset + first * pitch
        if centre - half <= x2:
            hits.append((owner, centre, shape))
    tracks = int((design.die[2] - offset) // pitch) + 1
    out.append(f"reserved tracks: {tracks} on {layer}, {rules['reserved_width']:.3f} um wide every "
               f"{rules['reserved_pitch']:.3f} um from {rules['reserved_offset']:.3f} um")
    out.append(f"reserved tracks: {counted} block shapes on {layer}, {len(hits)} on a reserved track")
    for owner, centre, shape in hits[:20]:
        out.append(f"  VIOLATION {owner} at x {shape[1] / scale:.3f}..{shape[3] / scale:.3f} um,"
                   f" y {shape[2] / scale:.3f}..{shape[4] / scale:.3f} um touches the track at {centre / scale:.3f} um")
    return len(hits)


def clock_layers(design, rules, margin, out):
    scale = design.scale
    allowed = rules["clock_layers"]
    masters = design.masters
    length = defaultdict(float)
    outside = []
    trunks = 0
    for name, net in sorted(design.clock_nets.items()):
        pins = [(instance, pin) for instance, pin in net["connections"] if instance != "PIN"]
        if not pins:
            continue
        # A net is a leaf net unless a buffer, an inverter or a clock gate is among its loads. The
        # router's layer hold reads the same list of tree cells.
        cells = [design.components.get(instance) for instance, _ in pins]
        if any(cell is None for cell in cells):
            sys.exit(f"rule_report: clock net {name} connects a cell that is not placed")
        loads = [cell for cell, (_, pin) in zip(cells, pins)
                 if pin not in masters.get(cell[0], {}).get("outputs", ())]
        if not any(cell[0] in rules["clock_tree_masters"] for cell in loads):
            continue
        trunks += 1
        areas = [(cell[1] - margin, cell[2] - margin, cell[3] + margin, cell[4] + margin) for cell in cells]
        for pin_rect in design.pins.get(name, []):
            areas.append((pin_rect[0] - margin, pin_rect[1] - margin, pin_rect[2] + margin, pin_rect[3] + margin))
        for layer, x1, y1, x2, y2, _ in net["shapes"]:
            if layer not in design.layers:
                continue
            run = max(x2 - x1, y2 - y1) / scale
            if layer in allowed:
                length[layer] += run
                continue
            if any(x1 >= a and y1 >= b and x2 <= c and y2 <= d for a, b, c, d in areas):
                length[layer + " access"] += run
                continue
            length[layer] += run
            outside.append((name, layer, x1 / scale, y1 / scale, x2 / scale, y2 / scale))
    out.append(f"clock layers: {trunks} clock nets that are not leaf nets, wire by layer (um):"
               f" {', '.join(f'{layer} {value:.1f}' for layer, value in sorted(length.items()))}")
    out.append(f"clock layers: {len(outside)} shapes off {'/'.join(sorted(allowed))} beyond"
               f" {margin / scale:.2f} um of a pin's cell")
    for name, layer, x1, y1, x2, y2 in outside[:20]:
        out.append(f"  VIOLATION {name} on {layer} at ({x1:.3f}, {y1:.3f}) ({x2:.3f}, {y2:.3f})")
    if trunks == 0:
        out.append("  VIOLATION no clock net that is not a leaf net was found, so the DEF has no tree")
        return 1
    return len(outside)


def padding(design, rules, site_width, out):
    scale = design.scale
    gap = rules["padding_sites"] * site_width * scale
    by_row = defaultdict(list)
    for name, (master, x1, y1, x2, y2) in design.components.items():
        kind = design.masters.get(master, {}).get("class", "")
        if kind.startswith("BLOCK") or kind == "CORE SPACER":
            continue
        by_row[y1].append((x1, x2, name, master))
    listed = 0
    short = []
    for cells in by_row.values():
        cells.sort()
        for index, (x1, x2, name, master) in enumerate(cells):
            if master not in rules["padded"]:
                continue
            listed += 1
            left = cells[index - 1][1] if index > 0 else None
            right = cells[index + 1][0] if index + 1 < len(cells) else None
            if left is not None and x1 - left < gap - 0.5:
                short.append((name, cells[index - 1][2], (x1 - left) / scale))
            if right is not None and right - x2 < gap - 0.5:
                short.append((name, cells[index + 1][2], (right - x2) / scale))
    out.append(f"padding: {listed} listed cells placed, {len(short)} closer than"
               f" {rules['padding_sites']} site ({gap / scale:.3f} um) to a neighbour")
    for name, neighbour, space in short[:20]:
        out.append(f"  VIOLATION {name} is {space:.3f} um from {neighbour}")
    if listed == 0:
        out.append("  VIOLATION no listed cell was found in the placement")
        return 1
    return len(short)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rules", required=True, help="the Tcl rule file that flow/rules.py writes")
    parser.add_argument("--lefs", nargs="+",
                        default=[os.environ.get("TECH_LEF", "")] + os.environ.get("SC_LEF", "").split()
                        + os.environ.get("ADDITIONAL_LEFS", "").split())
    parser.add_argument("--access-margin", type=float, default=1.0,
                        help="um around a clock pin's cell in which other layers count as pin access")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    for path in [args.def_file, args.rules] + args.lefs:
        if not path or not os.path.exists(path):
            sys.exit(f"rule_report: missing input {path!r}")

    rules = read_rules(args.rules)
    layers, vias, masters, sites = read_lefs(args.lefs)
    design = Design(args.def_file, layers, vias, masters, rules["reserved_layer"])
    site_names = {row[0] for row in design.rows}
    if len(site_names) != 1 or next(iter(site_names)) not in sites:
        sys.exit(f"rule_report: rows use sites {sorted(site_names)}, not one site of the LEF")
    site_width = sites[next(iter(site_names))][0]

    out = [f"Manufacturability rules of {os.path.basename(args.def_file)}", ""]
    failures = reserved_tracks(design, rules, out)
    failures += clock_layers(design, rules, args.access_margin * design.scale, out)
    failures += padding(design, rules, site_width, out)
    out.append("")
    out.append(f"result: {'PASS' if failures == 0 else 'FAIL'}, {failures} violations")
    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
