#!/usr/bin/env python3
"""List the spare cells of a DEF against the spare manifest: used, unused and what the used ones drive."""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

BUFFERING = re.compile(r"^(BUF|HB|INV)")
SPARE_NAME = re.compile(r"^spare_(c\d+r\d+)_\d+$")
TIE_NAME = re.compile(r"^spare_(c\d+r\d+)_tie$")
REGION = re.compile(r"^c(\d+)r(\d+)$")

TOP_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
}
TOP_STATEMENTS = {
    "VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
    "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT",
}
PLACED_STATUSES = {"PLACED", "FIXED", "COVER"}
COMPONENT_OPTIONS = {"EEQMASTER", "SOURCE", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "MASKSHIFT", "PROPERTY"}
NET_OPTIONS = {
    "USE", "SOURCE", "WEIGHT", "PATTERN", "NONDEFAULTRULE", "ESTCAP", "ORIGINAL", "SHIELDNET",
    "XTALK", "FREQUENCY", "FIXEDBUMP", "PROPERTY", "ROUTED", "FIXED", "COVER", "NOSHIELD",
}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SHOWN_LOADS = 4
SHOWN_FAILURES = 12


class DefError(Exception):
    pass


def display(name):
    return re.sub(r"\\(.)", r"\1", name)


def words_of(line):
    words = line.split()
    for index in range(len(words) - 1, -1, -1):
        word = words[index]
        if len(word) > 1 and word.endswith(";") and not word.endswith("\\;"):
            words[index:index + 1] = [word[:-1], ";"]
    return words


# Manifest

def read_manifest(path):
    spares = {}
    regions = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path} line {number}: expected name master region x_um y_um")
            name, master, region, x, y = fields
            match = SPARE_NAME.match(name)
            if not match or match.group(1) != region:
                raise ValueError(f"{path} line {number}: {name} is not a spare of region {region}")
            if name in spares:
                raise ValueError(f"{path} line {number}: {name} is listed twice")
            spares[name] = {"master": master, "region": region, "x": float(x), "y": float(y)}
            if region not in regions:
                regions.append(region)
    if not spares:
        raise ValueError(f"{path} lists no spare cell")
    return spares, regions


# DEF

class DefReader:
    def __init__(self):
        self.design = None
        self.dbu = None
        self.counts = {}
        self.components = set()
        self.cells = {}
        self.spare_pins = defaultdict(dict)
        self.nets = {}
        self.masters = {}
        self.buffer_input = {}
        self.net_driver = {}
        self.stray_pins = defaultdict(list)
        self.net_count = 0
        self.net = None

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        section = None
        open_statement = False
        statement = []
        ended = False
        with opener(path, "rt") as handle:
            for number, line in enumerate(handle, 1):
                if line.lstrip().startswith("#"):
                    continue
                try:
                    if section == "NETS" and self.net is not None and self.net["wiring"] \
                            and line.lstrip().startswith("NEW "):
                        if line.rstrip().endswith(";"):
                            self.end_net()
                        continue
                    words = words_of(line)
                    if not words:
                        continue
                    if section is None:
                        if open_statement:
                            open_statement = ";" not in words
                        elif words == ["END", "DESIGN"]:
                            ended = True
                            break
                        elif words[0] in TOP_SECTIONS:
                            section = words[0]
                            self.open_section(section, words)
                        elif words[0] in TOP_STATEMENTS:
                            self.top_statement(words)
                            open_statement = ";" not in words
                        else:
                            raise DefError(f"unknown line '{line.strip()[:60]}'")
                    elif words == ["END", section]:
                        if statement or self.net is not None:
                            raise DefError(f"{section} ends inside a statement")
                        self.close_section(section)
                        section = None
                    elif section == "COMPONENTS":
                        for word in words:
                            if word == ";":
                                self.component(statement)
                                statement = []
                            else:
                                statement.append(word)
                    elif section == "NETS":
                        self.net_words(words)
                except (DefError, ValueError) as error:
                    raise DefError(f"{path} line {number}: {error}") from None
        if not ended:
            raise DefError(f"{path} has no END DESIGN, so it is cut short")
        for needed in ("COMPONENTS", "NETS"):
            if needed not in self.counts:
                raise DefError(f"{path} has no {needed} section")
        if self.dbu is None:
            raise DefError(f"{path} has no UNITS DISTANCE MICRONS line")

    def top_statement(self, words):
        if words[0] == "DESIGN" and len(words) >= 2:
            self.design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
            self.dbu = int(words[3])

    def open_section(self, section, words):
        if section not in ("COMPONENTS", "NETS"):
            return
        if section in self.counts:
            raise DefError(f"a second {section} section")
        if section == "NETS" and "COMPONENTS" not in self.counts:
            raise DefError("NETS comes ahead of COMPONENTS")
        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
            raise DefError(f"bad {section} count line")
        self.counts[section] = int(words[1])

    def close_section(self, section):
        if section == "COMPONENTS":
            found = len(self.components)
        elif section == "NETS":
            found = self.net_count
        else:
            return
        if found != self.counts[section]:
            raise DefError(f"{section} declares {self.counts[section]} entries and holds {found}")

    # Components

    def component(self, words):
        if len(words) < 3 or words[0] != "-":
            raise DefError(f"component statement '{' '.join(words[:6])}' is not '- name master ...'")
        name, master = words[1], words[2]
        if name in self.components:
            raise DefError(f"component {name} appears twice")
        self.components.add(name)
        status = None
        location = None
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise DefError(f"component {name}: unexpected '{words[index]}'")
            keyword = words[index + 1]
            index += 2
            if keyword in PLACED_STATUSES:
                place = words[index:index + 5]
                if len(place) < 5 or place[0] != "(" or place[3] != ")":
                    raise DefError(f"component {name}: bad {keyword} location")
                status = keyword
                location = (int(place[1]), int(place[2]))
                index += 5
            elif keyword == "UNPLACED":
                status = keyword
            elif keyword in COMPONENT_OPTIONS:
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise DefError(f"component {name}: unknown keyword {keyword}")
        self.masters[name] = master
        if name.startswith("spare_"):
            self.cells[name] = {"master": master, "status": status, "location": location}

    # Nets
    # Only nets that touch a spare cell, or carry a spare name, are kept whole.

    def net_words(self, words):
        for word in words:
            net = self.net
            if net is None:
                if word != "-":
                    raise DefError(f"net statement starts with '{word}'")
                self.net = {"name": None, "pins": [], "group": None, "options": False, "wiring": False,
                            "keyword": False}
                continue
            if net["name"] is None:
                if word in ("(", ")", "+", ";"):
                    raise DefError("net statement without a name")
                net["name"] = word
                continue
            if net["group"] is not None:
                if word == ")":
                    self.connection(net["group"])
                    net["group"] = None
                else:
                    net["group"].append(word)
                continue
            if word == ";":
                self.end_net()
                continue
            if net["keyword"]:
                if word not in NET_OPTIONS:
                    raise DefError(f"net {net['name']}: keyword {word} is not read")
                net["keyword"] = False
                net["wiring"] = word in WIRING
                continue
            if word == "+":
                net["options"] = True
                net["keyword"] = True
                net["wiring"] = False
                continue
            if net["options"]:
                continue
            if word == "(":
                net["group"] = []
            elif word != "MUSTJOIN":
                raise DefError(f"net {net['name']}: unexpected '{word}'")

    def connection(self, group):
        net = self.net
        if len(group) not in (2, 4) or (len(group) == 4 and group[2:] != ["+", "SYNTHESIZED"]):
            raise DefError(f"net {net['name']}: bad connection ( {' '.join(group)} )")
        instance, pin = group[0], group[1]
        if instance == "*":
            raise DefError(f"net {net['name']}: wildcard connections are not read")
        if instance != "PIN" and instance not in self.components:
            if not instance.startswith("spare_"):
                raise DefError(f"net {net['name']} connects {instance}, which is not a component")
            self.stray_pins[instance].append(pin)
        net["pins"].append((instance, pin))

    def end_net(self):
        net = self.net
        if net["name"] is None or net["group"] is not None or net["keyword"]:
            raise DefError("net statement ends early")
        self.net = None
        self.net_count += 1
        name = net["name"]
        # Drivers through buffers and inverters, for the source of a clock gate's enable
        for instance, pin in net["pins"]:
            if instance == "PIN":
                self.net_driver.setdefault(name, ("PIN", pin))
            elif BUFFERING.match(self.masters.get(instance, "")):
                if pin == "Y":
                    self.net_driver[name] = (instance, pin)
                elif pin == "A":
                    self.buffer_input[instance] = name
        touched = name.startswith("spare_")
        for instance, pin in net["pins"]:
            if instance.startswith("spare_"):
                touched = True
                pins = self.spare_pins[instance]
                if pin in pins:
                    raise DefError(f"pin {instance}/{pin} is on nets {pins[pin]} and {name}")
                pins[pin] = name
        if touched:
            if name in self.nets:
                raise DefError(f"net {name} appears twice")
            self.nets[name] = net["pins"]


# Spare states

def source(layout, net):
    """The port or net behind a net's buffers and inverters, and whether it arrives inverted."""
    inverted = False
    for _ in range(32):
        driver = layout.net_driver.get(net)
        if driver is None:
            return net, inverted
        instance, pin = driver
        if instance == "PIN":
            return f"port {pin}", inverted
        inverted ^= layout.masters[instance].startswith("INV")
        net = layout.buffer_input.get(instance)
        if net is None:
            return f"{instance} without input", inverted
    return net, inverted


def family(master):
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("SDF", "DF")):
        return "flop"
    return "gate"


def classify(name, cell, region, layout):
    """Return (state, inputs off the tie, output pin, loads, problem)."""
    kind = family(cell["master"])
    pins = layout.spare_pins.get(name, {})
    tie_net = f"spare_{region}_tie_lo"
    if kind == "flop":
        output = "QN" if "QN" in pins or "Q" not in pins else "Q"
        inputs = ["D"]
    elif kind == "clock gate":
        output = "GCLK"
        inputs = ["ENA"]
    else:
        output = "Y"
        inputs = sorted(pin for pin in pins if pin != output)
        if not inputs:
            return None, [], output, [], "has no input on any net"
    open_inputs = [pin for pin in inputs if pin not in pins]
    if open_inputs:
        return None, [], output, [], f"has {' '.join(open_inputs)} on no net"
    # An unused clock gate has its enable on scan_en, as its SE, so it opens in shift alone. Placement's
    # buffer tree of scan_en may feed the two pins from different nets.
    if kind == "clock gate":
        idle = source(layout, pins["SE"]) if "SE" in pins else None
        off_tie = [f"{pin}={display(pins[pin])}" for pin in inputs if source(layout, pins[pin]) != idle]
    else:
        off_tie = [f"{pin}={display(pins[pin])}" for pin in inputs if pins[pin] != tie_net]
    loads = []
    if output in pins:
        loads = [(instance, pin) for instance, pin in layout.nets[pins[output]] if instance != name]
    if kind != "gate":
        return ("used" if off_tie else "unused"), off_tie, output, loads, None
    if off_tie and loads:
        return "used", off_tie, output, loads, None
    if not off_tie and not loads:
        return "unused", off_tie, output, loads, None
    return "partly wired", off_tie, output, loads, None


def load_text(output, loads):
    if not loads:
        return f"{output} open"
    shown = [f"port {display(pin)}" if instance == "PIN" else f"{display(instance)}/{pin}"
             for instance, pin in loads[:SHOWN_LOADS]]
    more = f" (+{len(loads) - SHOWN_LOADS})" if len(loads) > SHOWN_LOADS else ""
    return f"{output} -> {', '.join(shown)}{more}"


def share_table(title, label, keys, totals, used):
    width = max([len(label), 3] + [len(key) for key in keys])
    lines = [title, f"{label:<{width}}  {'total':>6}  {'used':>5}  {'unused':>6}  {'unused share':>12}"]
    for key in keys + ["all"]:
        total = sum(totals.values()) if key == "all" else totals[key]
        taken = sum(used.values()) if key == "all" else used[key]
        share = 100.0 * (total - taken) / total if total else 0.0
        lines.append(f"{key:<{width}}  {total:>6}  {taken:>5}  {total - taken:>6}  {share:>11.1f}%")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--manifest", required=True, help="spares.txt of the layout")
    parser.add_argument("--min-unused", type=float, help="smallest unused share of all spares (0 to 1)")
    parser.add_argument("--min-unused-master", type=float, help="smallest unused share of each master (0 to 1)")
    parser.add_argument("-o", dest="report", help="report file, written as well as printed")
    args = parser.parse_args()
    for option in ("min_unused", "min_unused_master"):
        value = getattr(args, option)
        if value is not None and not 0.0 <= value <= 1.0:
            parser.error(f"--{option.replace('_', '-')} is a share from 0 to 1")

    lines = [f"Spare cells in {args.def_path} (manifest {args.manifest})", ""]
    failures = []

    def finish():
        lines.extend(failures)
        lines.append("SPARE LIST FAIL" if failures else "SPARE LIST PASS")
        text = "\n".join(lines) + "\n"
        print(text, end="")
        if args.report:
            with open(args.report, "w") as handle:
                handle.write(text)
        return 1 if failures else 0

    def fail(group, message):
        group.append(f"spare_list: FAIL {message}")

    def report_group(group, what):
        failures.extend(group[:SHOWN_FAILURES])
        if len(group) > SHOWN_FAILURES:
            failures.append(f"spare_list: FAIL {len(group) - SHOWN_FAILURES} more {what}")

    # Inputs
    try:
        manifest, regions = read_manifest(args.manifest)
    except (OSError, ValueError) as error:
        fail(failures, f"cannot read the manifest: {error}")
        return finish()
    layout = DefReader()
    try:
        layout.read(args.def_path)
    except (OSError, UnicodeDecodeError, ValueError, DefError) as error:
        fail(failures, f"cannot read the DEF: {error}")
        return finish()

    # Presence, masters and placement
    missing, masters, unplaced, strays, ties = [], [], [], [], []
    present = []
    for name, entry in manifest.items():
        cell = layout.cells.get(name)
        if cell is None:
            stray = layout.stray_pins.get(name)
            pins = f", yet NETS still connect its {' '.join(stray)}" if stray else ""
            fail(missing, f"{name} is missing from the DEF (manifest master {entry['master']}){pins}")
            continue
        if cell["master"] != entry["master"]:
            fail(masters, f"{name} is {cell['master']} in the DEF and {entry['master']} in the manifest")
        if cell["status"] not in PLACED_STATUSES:
            fail(unplaced, f"{name} is not placed ({cell['status'] or 'no status'})")
        present.append(name)

    for region in regions:
        tie = f"spare_{region}_tie"
        cell = layout.cells.get(tie)
        if cell is None:
            stray = layout.stray_pins.get(tie)
            pins = f", yet NETS still connect its {' '.join(stray)}" if stray else ""
            fail(ties, f"tie cell {tie} is missing{pins}")
            continue
        if not cell["master"].startswith("TIELO"):
            fail(ties, f"tie cell {tie} is a {cell['master']}, not a TIELO cell")
        if cell["status"] not in PLACED_STATUSES:
            fail(ties, f"tie cell {tie} is not placed ({cell['status'] or 'no status'})")
        if layout.spare_pins.get(tie, {}).get("L") != f"{tie}_lo":
            fail(ties, f"tie cell {tie} does not drive net {tie}_lo")

    for name in sorted(layout.cells):
        tie = TIE_NAME.match(name)
        if name not in manifest and not (tie and tie.group(1) in regions):
            fail(strays, f"{name} ({layout.cells[name]['master']}) is in the DEF but not in the manifest")
    tie_names = {f"spare_{region}_tie" for region in regions}
    for name in sorted(set(layout.stray_pins) - set(manifest) - tie_names):
        fail(strays, f"NETS connect {name}, which is neither a component nor in the manifest")

    # Use of each spare
    miswired = []
    used_rows = []
    by_master, used_master = Counter(), Counter()
    by_region, used_region = Counter(), Counter()
    largest_move = (0.0, None)
    for name in present:
        entry = manifest[name]
        cell = layout.cells[name]
        region = entry["region"]
        state, off_tie, output, loads, problem = classify(name, cell, region, layout)
        if problem:
            fail(miswired, f"{name} ({cell['master']}) {problem}")
            state = "used"
        master = cell["master"]
        by_master[master] += 1
        by_region[region] += 1
        if state != "unused":
            used_master[master] += 1
            used_region[region] += 1
            if not problem:
                used_rows.append((name, master, region, state, " ".join(off_tie) or "-", load_text(output, loads)))
        if cell["location"]:
            x, y = (value / layout.dbu for value in cell["location"])
            move = abs(x - entry["x"]) + abs(y - entry["y"])
            if move > largest_move[0]:
                largest_move = (move, name)

    # Tables
    master_keys = sorted(by_master)
    region_keys = [region for region in regions if by_region[region]]
    region_keys.sort(key=lambda region: tuple(int(part) for part in REGION.match(region).groups())[::-1])
    lines.extend(share_table("By master", "master", master_keys, by_master, used_master))
    lines.append("")
    lines.extend(share_table("By region", "region", region_keys, by_region, used_region))
    lines.append("")

    lines.append(f"Used spares ({len(used_rows)})")
    if used_rows:
        headings = ("name", "master", "region", "state", "inputs off the tie", "output drives")
        widths = [max(len(row[column]) for row in used_rows + [headings]) for column in range(5)]
        for row in [headings] + used_rows:
            lines.append("  ".join(f"{value:<{width}}" for value, width in zip(row, widths)) + "  " + row[5])
    else:
        lines.append("none")
    lines.append("")

    # Totals and targets
    total = sum(by_master.values())
    unused = total - sum(used_master.values())
    share = unused / total if total else 0.0
    partial = sum(1 for row in used_rows if row[3] == "partly wired")
    lines.append(f"spare_list: {total} spares of {len(manifest)} in the manifest at {len(region_keys)} points, "
                 f"{total - unused} used, {unused} unused ({100.0 * share:.1f}%)")
    if partial:
        lines.append(f"spare_list: partly wired gates, counted as used: {partial}")
    if largest_move[1]:
        lines.append(f"spare_list: largest move from the manifest place {largest_move[0]:.3f} um "
                     f"({largest_move[1]})")

    targets = []
    if args.min_unused is not None:
        lines.append(f"spare_list: target unused share of all spares {100.0 * args.min_unused:.1f}%")
        if total == 0 or share < args.min_unused:
            fail(targets, f"unused share {100.0 * share:.1f}% is below {100.0 * args.min_unused:.1f}%")
    if args.min_unused_master is not None:
        lines.append(f"spare_list: target unused share of each master {100.0 * args.min_unused_master:.1f}%")
        for master in master_keys:
            master_share = (by_master[master] - used_master[master]) / by_master[master]
            if master_share < args.min_unused_master:
                fail(targets, f"{master} unused share {100.0 * master_share:.1f}% is below "
                              f"{100.0 * args.min_unused_master:.1f}%")

    report_group(missing, "spares missing from the DEF")
    report_group(masters, "spares of another master")
    report_group(unplaced, "spares not placed")
    report_group(ties, "tie cell faults")
    report_group(strays, "spare names outside the manifest")
    report_group(miswired, "spares with open inputs")
    report_group(targets, "masters below the target")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
