#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in box.groups()]

        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site = match.group(1)
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu, site))

        self.components = {}
        for entry in section(text, "COMPONENTS").split(";"):
            match = re.search(r"- (\S+) (\S+)", entry)
            if not match:
                continue
            name, master = match.groups()
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            if placed:
                x, y, orient = placed.groups()
                self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
            else:
                self.components[name] = (master, None, None, None)

        self.pins = {}
        for entry in section(text, "PINS").split(";"):
            match = re.search(r"- (\S+) \+ NET", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if match and layer and placed and "+ SPECIAL" not in entry:
                self.pins[match.group(1)] = (layer.group(1), int(placed.group(1)) / self.dbu,
                                             int(placed.group(2)) / self.dbu)

        # Net connections, with a net's ports as the instance PIN
        self.nets = {}
        for entry in section(text, "NETS").split(";"):
            match = re.search(r"- (\S+)", entry)
            if match:
                self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)

        self.special_layers = defaultdict(set)
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (\w+) \( \S+ \S+ \) \(",
                                 section(text, "SPECIALNETS")):
            if int(match.group(2)) > 0:
                self.special_layers[match.group(3)].add(match.group(1))
        self.blockages = re.findall(r"- LAYER (\S+) RECT \( (-?\d+) \d+ \) \( (-?\d+) \d+ \)",
                                    section(text, "BLOCKAGES"))


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def unescape(name):
    return name.replace("\\", "")


def check_floorplan(report, floorplan, sizes, settings, outline):
    core_left = min(row[0] for row in floorplan.rows)
    core_right = max(row[2] for row in floorplan.rows)
    core_bottom = min(row[1] for row in floorplan.rows)
    top_row = max(floorplan.rows, key=lambda row: row[1])
    core_top = top_row[1] + sizes[top_row[3]][1]
    core_area = (core_right - core_left) * (core_top - core_bottom)

    # Utilization of cells and macros, taps left out, at the floorplan
    used = 0.0
    missing = set()
    for master, *_ in floorplan.components.values():
        if master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        used += width * height
    report.check(not missing, "masters", f"{len(missing)} component masters without a LEF size")
    target = float(settings["CORE_UTILIZATION"])
    utilization = 100.0 * used / core_area
    report.check(abs(utilization - target) <= 2.0, "utilization",
                 f"{utilization:.1f}% of a {core_right - core_left:.2f} x {core_top - core_bottom:.2f} um core"
                 f" at the floorplan, target {target:.0f}%")

    aspect = (core_top - core_bottom) / (core_right - core_left)
    report.check(abs(aspect - float(settings["CORE_ASPECT_RATIO"])) <= 0.02, "outline",
                 f"height over width {aspect:.3f}, long side north-south")
    if outline:
        report.check(abs(outline["core_width"] - (core_right - core_left)) < 0.06
                     and abs(outline["core_height"] - (core_top - core_bottom)) < 0.3,
                     "fixed outline", f"core as recorded at the floorplan ({outline['core_width']:.2f} x"
                     f" {outline['core_height']:.2f} um)")


def macros_of(layout):
    return {name: entry for name, entry in layout.components.items() if entry[0] == "fakeregfile_128x64"}


def check_macros(report, placed, sizes, settings):
    macros = macros_of(placed)
    report.check(len(macros) == 10, "macro count", f"{len(macros)} fakeregfile_128x64 instances")
    width, height = sizes["fakeregfile_128x64"]
    halo = float(settings["MACRO_HALO"])

    # Keep-outs: no row and no cell inside a macro's halo
    intrusions = 0
    for name, (master, x, y, orient) in placed.components.items():
        if master == "fakeregfile_128x64" or master not in sizes or x is None:
            continue
        cell_width, cell_height = sizes[master]
        for macro_x, macro_y in ((entry[1], entry[2]) for entry in macros.values()):
            if (x < macro_x + width + halo - 1e-3 and x + cell_width > macro_x - halo + 1e-3
                    and y < macro_y + height + halo - 1e-3 and y + cell_height > macro_y - halo + 1e-3):
                intrusions += 1
    report.check(intrusions == 0, "keep-outs", f"{intrusions} cells within {halo} um of a macro")

    # Grid and legality
    off_grid = [name for name, entry in macros.items()
                if abs(entry[1] * 1000 - round(entry[1] * 1000)) > 1e-6 or abs(entry[2] * 1000 - round(entry[2] * 1000)) > 1e-6]
    report.check(not off_grid, "manufacturing grid", f"{len(off_grid)} macros off the 1 nm grid")
    boxes = [(entry[1], entry[2]) for entry in macros.values()]
    overlaps = sum(1 for i, a in enumerate(boxes) for b in boxes[i + 1:]
                   if abs(a[0] - b[0]) < width and abs(a[1] - b[1]) < height)
    report.check(overlaps == 0, "macro overlap", f"{overlaps} overlapping pairs")

    # Copy-buffer columns face each other across the channel
    copies = {}
    bitmaps = []
    for name, entry in macros.items():
        if "copy" in name.lower():
            slice_number = int(re.findall(r"(\d+)", unescape(name).replace("u_macro", ""))[-1])
            copies[slice_number] = entry
        else:
            bitmaps.append(entry)
    west = [copies[k] for k in sorted(copies) if k % 2 == 0]
    east = [copies[k] for k in sorted(copies) if k % 2 == 1]
    facing = (all(entry[3] == "FN" for entry in west) and all(entry[3] == "N" for entry in east)
              and len(set(entry[1] for entry in west)) == 1 and len(set(entry[1] for entry in east)) == 1)
    report.check(len(copies) == 8 and facing, "copy-buffer orientation",
                 "even slices mirrored in the west column, odd slices unmirrored in the east column")
    if len(copies) == 8 and west and east:
        channel = east[0][1] - (west[0][1] + width)
        target = float(settings["COPY_CHANNEL"])
        report.check(abs(channel - target) <= 1.0, "copy-buffer channel", f"{channel:.2f} um, planned {target}")
        rows = [copies[k][2] for k in sorted(copies)]
        report.check(all(rows[2 * r] == rows[2 * r + 1] for r in range(4)) and rows == sorted(rows),
                     "copy-buffer rows", "slices 2r and 2r+1 share row r, slice 0 to the south")
        shares = [float(value) for value in settings["REGION_SHARES"].split()]
        core_width = placed.die[2] - placed.die[0] - 2 * float(settings["CORE_MARGIN"])
        band_left = placed.die[0] + float(settings["CORE_MARGIN"]) + (shares[0] + shares[1]) * core_width
        band_right = band_left + shares[2] * core_width
        inside = west[0][1] >= band_left - 1.0 and east[0][1] + width <= band_right + 1.0
        report.check(inside, "copy-buffer region", f"columns within {band_left:.1f} to {band_right:.1f} um")
    bitmaps.sort(key=lambda entry: entry[1])
    report.check(len(bitmaps) == 2 and bitmaps[0][3] == "FN" and bitmaps[1][3] == "N"
                 and bitmaps[0][2] == bitmaps[1][2], "bitmap orientation", "the two bitmap macros face each other")


def check_pins(report, placed, settings):
    die_left, die_bottom, die_right, die_top = placed.die
    sides = defaultdict(list)
    for name, (layer, x, y) in placed.pins.items():
        if x <= die_left + 0.5:
            side = "west"
        elif x >= die_right - 0.5:
            side = "east"
        elif y <= die_bottom + 0.5:
            side = "south"
        else:
            side = "north"
        sides[side].append((name, layer, x, y))

    wrong = []
    pin_layers = settings["PIN_LAYERS"].split()
    for side, pins in sides.items():
        for name, layer, x, y in pins:
            expected = "west" if name.startswith("ha_") else "east" if name.startswith("rp_") else "south"
            layers = pin_layers if expected != "south" else [settings["SOUTH_PIN_LAYER"]]
            if side != expected or layer not in layers:
                wrong.append(f"{name} on {side} {layer}")
    report.check(not wrong, "pin sides", f"{len(placed.pins)} pins, {len(wrong)} misplaced {wrong[:3]}")

    # Slice k at the same height on both edges, slice 0 to the south
    heights = {}
    for prefix in ("ha", "rp"):
        for slice_number in range(8):
            ys = []
            for name, (layer, x, y) in placed.pins.items():
                match = re.match(rf"{prefix}_(rwd|drs)_data\[(\d+)\]$", name)
                if match and int(match.group(2)) // 64 == slice_number:
                    ys.append(y)
            heights[prefix, slice_number] = sum(ys) / len(ys) if ys else None
    ordered = all(heights["ha", k] is not None and heights["rp", k] is not None for k in range(8))
    ordered = ordered and all(heights["ha", k] < heights["ha", k + 1] for k in range(7))
    aligned = ordered and max(abs(heights["ha", k] - heights["rp", k]) for k in range(8)) < 1.0
    report.check(ordered and aligned, "pin slices", "data slices rise from the south and match across the die")

    clock = placed.pins.get("core_clk")
    centre = (die_left + die_right) / 2
    report.check(clock is not None and abs(clock[1] - centre) < 1.0, "clock pin", "core_clk at the south centre")


def trace_chains(report, placed, settings):
    flops = {name for name, entry in placed.components.items() if entry[0].startswith("SDF")}
    plain = [name for name, entry in placed.components.items() if re.match(r"(ASYNC_)?DFF", entry[0])]
    report.check(not plain, "scan flops", f"{len(flops)} scan flops, {len(plain)} flops without scan")

    # Loads of each net, and the net on each output pin
    loads = {}
    output_net = {}
    for net, pins in placed.nets.items():
        loads[net] = pins
        for instance, pin in pins:
            if pin in ("QN", "Y"):
                output_net[instance, pin] = net
    port_net = {}
    for net, pins in placed.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                port_net[pin] = net

    def next_stop(net, depth=0):
        # the scan input or port that a net feeds, through buffers and inverters
        for instance, pin in loads.get(net, []):
            if instance == "PIN" and pin.startswith("scan_") and "out" in pin:
                return ("port", pin)
            if pin == "SI" and instance in flops:
                return ("flop", instance)
        for instance, pin in loads.get(net, []):
            master = placed.components.get(instance, ("",))[0]
            if pin == "A" and re.match(r"(BUF|INV|HB)", master) and depth < 8:
                found = next_stop(output_net.get((instance, "Y")), depth + 1)
                if found:
                    return found
        return None

    inputs = [f"scan_in[{k}]" for k in range(int(settings["SCAN_CHAINS"]))] + ["scan_ref_in"]
    visited = set()
    complete = 0
    lengths = []
    for port in inputs:
        net = port_net.get(port) or port_net.get(port.replace("[", "\\[").replace("]", "\\]"))
        length = 0
        stop = next_stop(net) if net else None
        while stop and stop[0] == "flop" and stop[1] not in visited and length <= len(flops):
            visited.add(stop[1])
            length += 1
            stop = next_stop(output_net.get((stop[1], "QN")))
        expected = port.replace("_in", "_out")
        if stop and stop[0] == "port" and unescape(stop[1]) == expected:
            complete += 1
        lengths.append(length)
    report.check(complete == len(inputs), "chains", f"{complete} of {len(inputs)} chains run from input to output port")
    report.check(len(visited) == len(flops), "flops on chains", f"{len(visited)} of {len(flops)} scan flops")
    core = lengths[:-1]
    report.check(core and max(core) - min(core) <= 1, "chain balance", f"core_clk chains of {min(core) if core else 0}"
                 f" to {max(core) if core else 0} flops, ref_clk chain of {lengths[-1]}")


def check_layers(report, placed, settings, rules):
    signal_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
    report.check(settings["MIN_ROUTING_LAYER"] == "M2" and settings["MAX_ROUTING_LAYER"] in signal_layers,
                 "signal layers", f"routing from {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
    straps = placed.special_layers.get("STRIPE", set())
    rails = placed.special_layers.get("FOLLOWPIN", set())
    report.check(straps == {"M8", "M9"} and rails <= {"M1", "M2"}, "supply layers",
                 f"straps on {sorted(straps)}, rails on {sorted(rails)}")

    # Reserved tracks blocked across the die
    offset = float(re.search(r"set rules_reserved_offset (\S+)", rules).group(1))
    pitch = float(re.search(r"set rules_reserved_pitch (\S+)", rules).group(1))
    expected = int((placed.die[2] - offset) // pitch) + 1
    blocked = [b for b in placed.blockages if b[0] == "M7"]
    report.check(len(blocked) == expected, "reserved tracks", f"{len(blocked)} M7 blockages, {expected} expected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--outline")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", nargs="*",
                        default=[os.environ.get("SC_LEF", "")] + os.environ.get("ADDITIONAL_LEFS", "").split())
    args = parser.parse_args()

    for path in [args.placed, args.floorplan_def, args.rules, args.config] + args.lef:
        if not path or not os.path.exists(path):
            sys.exit(f"check_targets: missing input {path!r}")

    settings = read_config(args.config)
    sizes = lef_sizes(args.lef)
    outline = None
    if args.outline and os.path.exists(args.outline):
        outline = {key: float(value) for key, value in (line.split() for line in open(args.outline))}
    placed = Layout(args.placed)
    floorplan = Layout(args.floorplan_def)
    report = Report()

    check_floorplan(report, floorplan, sizes, settings, outline)
    check_macros(report, placed, sizes, settings)
    check_pins(report, placed, settings)
    trace_chains(report, placed, settings)
    check_layers(report, placed, settings, open(args.rules).read())

    if report.failures:
        sys.exit(f"check_targets: {report.failures} targets missed")
    print("check_targets: all targets met")


if __name__ == "__main__":
    main()
