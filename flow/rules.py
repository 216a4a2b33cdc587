#!/usr/bin/env python3
"""Derive the product's manufacturability rules from the installed kit and write them as Tcl."""

import argparse
import gzip
import os
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def routing_layers(tech_lef):
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", read_text(tech_lef), re.S | re.M):
        name, body = match.group(1), match.group(2)
        if not re.search(r"^\s*TYPE ROUTING", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M).group(1)
        pitch = float(re.search(r"^\s*PITCH ([\d.]+)", body, re.M).group(1))
        width = float(re.search(r"^\s*WIDTH ([\d.]+)", body, re.M).group(1))
        layers[name] = {"direction": direction, "pitch": pitch, "width": width}
    return layers


def track_grid(make_tracks, layer):
    # x offset and pitch, which place the tracks of a vertical layer
    for line in read_text(make_tracks).splitlines():
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks" and words[1] == layer:
            options = dict(zip(words[2::2], words[3::2]))
            return float(options["-x_offset"]), float(options["-x_pitch"])
    sys.exit(f"rules: no tracks for {layer} in {make_tracks}")


def signal_pin_counts(cell_lefs):
    counts = {}
    for path in cell_lefs:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            if not re.search(r"^\s*CLASS CORE\s*;", body, re.M):
                continue
            pins = 0
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                use = re.search(r"^\s*USE (\w+)", pin.group(2), re.M)
                if use is None or use.group(1) in ("SIGNAL", "CLOCK"):
                    pins += 1
            counts[name] = pins
    return counts


def flop_cells(libraries):
    flops = set()
    for path in libraries:
        for match in re.finditer(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)",
                                 read_text(path), re.S):
            if re.search(r"\n\s*ff\s*\(", match.group(2)):
                flops.add(match.group(1))
    return flops


def clock_tree_cells(libraries):
    # Buffers and inverters (one input, one output, function A or !A) and integrated clock gates
    cells = set()
    for path in libraries:
        for match in re.finditer(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)",
                                 read_text(path), re.S):
            name, body = match.group(1), match.group(2)
            if re.search(r"\n\s*clock_gating_integrated_cell\s*:", body):
                cells.add(name)
                continue
            pins = re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*direction\s*:\s*(\w+)\s*;",
                              body, re.S)
            inputs = [pin for pin, _, direction in pins if direction == "input"]
            outputs = [pin for pin, _, direction in pins if direction == "output"]
            if len(inputs) != 1 or len(outputs) != 1:
                continue
            function = re.search(r"\n\s*function\s*:\s*\"\(?\s*(!?)\s*(\w+)\s*\)?\"", body)
            if function and function.group(2) == inputs[0]:
                cells.add(name)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF"))
    parser.add_argument("--tracks", default=os.environ.get("MAKE_TRACKS"))
    parser.add_argument("--cell-lefs", nargs="+",
                        default=(os.environ.get("SC_LEF", "") + " " + os.environ.get("ADDITIONAL_LEFS", "")).split())
    parser.add_argument("--libs", nargs="+", default=os.environ.get("LIB_FILES", "").split())
    parser.add_argument("--reserved-layer", default="M7")
    parser.add_argument("--reserved-every", type=int, default=3)
    parser.add_argument("--clock-layers", nargs=2, default=os.environ.get("CLOCK_LAYERS", "M5 M6").split())
    parser.add_argument("--signal-pin-limit", type=int, default=4)
    parser.add_argument("--padding-sites", type=int, default=1)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    for name, value in (("--tech-lef", args.tech_lef), ("--tracks", args.tracks)):
        if not value or not os.path.exists(value):
            sys.exit(f"rules: {name} is missing ({value})")
    if not args.cell_lefs or not args.libs:
        sys.exit("rules: no cell LEF or Liberty given")

    # Reserved tracks
    layers = routing_layers(args.tech_lef)
    reserved = layers.get(args.reserved_layer)
    if reserved is None or reserved["direction"] != "VERTICAL":
        sys.exit(f"rules: {args.reserved_layer} is not a vertical routing layer")
    offset, pitch = track_grid(args.tracks, args.reserved_layer)
    if abs(pitch - reserved["pitch"]) > 1e-6:
        sys.exit(f"rules: {args.reserved_layer} tracks at {pitch} against a LEF pitch of {reserved['pitch']}")

    # Clock layers
    low, high = args.clock_layers
    for name in (low, high):
        if name not in layers:
            sys.exit(f"rules: clock layer {name} is not a routing layer")
    if layers[low]["direction"] == layers[high]["direction"]:
        sys.exit("rules: the two clock layers must run in both directions")

    # Padded cells
    pins = signal_pin_counts(args.cell_lefs)
    flops = flop_cells(args.libs)
    padded = sorted(name for name, count in pins.items()
                    if count > args.signal_pin_limit or name in flops)
    missing = sorted(flops - set(pins))
    if missing:
        sys.exit(f"rules: flops without a LEF view: {' '.join(missing[:5])}")
    if not padded:
        sys.exit("rules: no cell qualifies for padding, so the kit was not read")

    # Clock tree cells
    tree_cells = sorted(clock_tree_cells(args.libs))
    for kind in ("BUF", "INV", "ICG"):
        if not any(name.startswith(kind) for name in tree_cells):
            sys.exit(f"rules: no {kind} cell among the clock tree cells, so the Liberty was not read")

    lines = [
        "# Generated by flow/rules.py from the installed kit; edit the script, not this file.",
        f"# {os.path.basename(args.tech_lef)}, {os.path.basename(args.tracks)},"
        f" {len(args.cell_lefs)} cell LEFs, {len(args.libs)} Liberty files",
        "",
        "# Reserved tracks",
        f"set rules_reserved_layer {args.reserved_layer}",
        f"set rules_reserved_offset {offset:.3f}",
        f"set rules_reserved_pitch {pitch * args.reserved_every:.3f}",
        f"set rules_reserved_width {reserved['width']:.3f}",
        f"set rules_track_pitch {pitch:.3f}",
        "",
        "# Clock layers",
        f"set rules_clock_layers {{{low} {high}}}",
        "",
        "# Clock tree cells",
        "# A clock net with one of these among its loads is not a leaf net, so it routes on the clock layers.",
        "set rules_clock_tree_masters {",
    ]
    lines += [f"  {name}" for name in tree_cells]
    lines += [
        "}",
        "",
        "# Padded cells",
        f"set rules_padding_sites {args.padding_sites}",
        "set rules_padded_masters {",
    ]
    lines += [f"  {name}" for name in padded]
    lines += [
        "}",
        "",
        "proc rules_block_reserved_tracks {} {",
        "  set block [ord::get_db_block]",
        "  set tech [[ord::get_db] getTech]",
        "  set layer [$tech findLayer $::rules_reserved_layer]",
        "  set dbu [$tech getDbUnitsPerMicron]",
        "  set die [$block getDieArea]",
        "  set half [expr {round($::rules_reserved_width * $dbu / 2)}]",
        "  set step [expr {round($::rules_reserved_pitch * $dbu)}]",
        "  set count 0",
        "  for {set x [expr {round($::rules_reserved_offset * $dbu)}]} {$x <= [$die xMax]} {incr x $step} {",
        "    odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]",
        "    incr count",
        "  }",
        "  return $count",
        "}",
        "",
        "proc rules_pad_cells {} {",
        "  set masters {}",
        "  foreach name $::rules_padded_masters {",
        "    if {[[ord::get_db] findMaster $name] ne \"NULL\"} {",
        "      lappend masters $name",
        "    }",
        "  }",
        "  set_placement_padding -masters $masters -left $::rules_padding_sites -right $::rules_padding_sites",
        "  return [llength $masters]",
        "}",
        "",
        "proc rules_clock_layers {} {",
        "  set_routing_layers -clock [join $::rules_clock_layers -]",
        "}",
        "",
        "proc rules_clock_trunks {} {",
        "  set trunks {}",
        "  foreach net [[ord::get_db_block] getNets] {",
        "    if {[$net getSigType] ne \"CLOCK\"} {",
        "      continue",
        "    }",
        "    foreach iterm [$net getITerms] {",
        "      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::rules_clock_tree_masters} {",
        "        lappend trunks $net",
        "        break",
        "      }",
        "    }",
        "  }",
        "  return $trunks",
        "}",
        "",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"rules: {args.reserved_layer} track every {pitch * args.reserved_every:.3f} um from {offset:.3f},"
          f" clock on {low}-{high}, {len(tree_cells)} clock tree masters,"
          f" {len(padded)} padded masters ({len([n for n in padded if n in flops])} flops)")


if __name__ == "__main__":
    main()
