#!/usr/bin/env python3
"""Find the nets of a flat gate netlist that compute given functions of its registers.

The netlist is simulated in parallel on random register and port values, with each cell's function
from Liberty, and a net matches a function when it takes the function's value, or its inverse, on every
sample. Functions are Python expressions over the values of registers (Q) and ports, given in a small
table file. A match is a candidate only: the ECO's equivalence proof on the finished netlist decides.
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths, wanted):
    # Output functions of the wanted cells, as Python expressions over their input pins
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    expression = match.group(1)
                    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions.setdefault(cell, {})[pin] = expression
    return functions, sequential


def read_netlist(path):
    text = Path(path).read_text()
    cells = []
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: bare(net) for pin, net in PIN.findall(body) if net}
        cells.append((master, bare(name), pins))
    assigns = [(bare(left), bare(right)) for left, right in ASSIGN.findall(text)]
    return cells, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--table", required=True, help="Python file that defines TARGETS and BIAS")
    parser.add_argument("--samples", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True, help="Tcl file of the nets found")
    args = parser.parse_args()

    cells, assigns = read_netlist(args.netlist)
    masters = {master for master, _, _ in cells}
    functions, sequential = read_liberty(args.liberty, masters)
    mask = (1 << args.samples) - 1
    rng = random.Random(args.seed)

    # Registers by their RTL name: the instance name without the suffix that synthesis adds
    registers = {}
    driver = {}
    for index, (master, name, pins) in enumerate(cells):
        if master in sequential:
            if "QN" in pins:
                registers[name.split("$")[0]] = pins["QN"]
            continue
        for pin, net in pins.items():
            if master in functions and pin in functions[master]:
                driver[net] = index
    for left, right in assigns:
        driver[left] = ("assign", right)

    # Free values: register outputs, port inputs and every output of a cell without a function
    values = {}

    def free(net):
        if net not in values:
            values[net] = rng.getrandbits(args.samples)
        return values[net]

    # The free nets that a target reads, so that a match must read no others
    support = set()

    def q(name):
        if name not in registers:
            sys.exit(f"find_nets: no register {name}")
        support.add(registers[name])
        return ~free(registers[name]) & mask

    def port(name):
        support.add(name)
        return free(name)

    table = {"q": q, "mask": mask, "port": port}
    exec(Path(args.table).read_text(), table)

    # Biased registers: a bias entry sets a register equal to a reference register's value in a share
    # of the samples, so that rare conditions, such as a tag compare, are met often.
    for name, reference, share in table.get("BIAS", []):
        chosen = 0
        for _ in range(share[1]):
            chosen |= rng.getrandbits(args.samples)
        if share[0] == 1:
            chosen = ~chosen & mask
        reference_value = q(reference) if isinstance(reference, str) else (mask if reference else 0)
        net = registers[name]
        current = q(name)
        wanted = (reference_value & chosen) | (current & ~chosen & mask)
        values[net] = ~wanted & mask

    def value(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            source = driver.get(top)
            if source is None:
                free(top)
                stack.pop()
                continue
            if isinstance(source, tuple):
                if source[1] in values:
                    values[top] = values[source[1]]
                    stack.pop()
                else:
                    stack.append(source[1])
                continue
            master, _, pins = cells[source]
            inputs = [pins[pin] for pin in pins if pin not in functions[master]]
            missing = [input_net for input_net in inputs if input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {pin: values[pins[pin]] for pin in pins if pin not in functions[master]}
            for pin, expression in functions[master].items():
                if pin in pins:
                    values[pins[pin]] = eval(expression, {}, scope) & mask
            stack.pop()
        return values[net]

    for net in list(driver):
        value(net)

    def cone_support(net):
        # Free nets in the fan-in of net, back to registers and ports
        found = set()
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            source = driver.get(current)
            if source is None:
                found.add(current)
            elif isinstance(source, tuple):
                pending.append(source[1])
            else:
                master, _, pins = cells[source]
                pending.extend(pins[pin] for pin in pins if pin not in functions[master])
        return found

    found = {}
    with open(args.output, "w") as out:
        out.write(f"# Generated by eco/find_nets.py from {args.netlist} and {args.table}. Do not edit.\n")
        for entry in table["TARGETS"]:
            target, expression = entry[:2]
            # A target given with a share is a bound from above: the net is high only where the function
            # is, and in at least that share of its samples, for a function that also reads a signal
            # that the table can't write (a queue's room, say).
            share = entry[2] if len(entry) > 2 else None
            support.clear()
            wanted = eval(expression, table) & mask
            target_support = set(support)
            ones = bin(wanted).count("1")
            if ones == 0 or ones == args.samples:
                sys.exit(f"find_nets: {target} is constant on the samples; bias the registers that it reads")
            matches = []
            for net, bits in values.items():
                for inverted, seen in ((0, bits), (1, ~bits & mask)):
                    if share is None:
                        hit = seen == wanted
                    else:
                        hit = seen & ~wanted == 0 and bin(seen).count("1") >= share * ones
                    if hit and (share is not None or cone_support(net) <= target_support):
                        matches.append((net, inverted))
            matches.sort()
            found[target] = matches
            print(f"find_nets: {target}: {ones} of {args.samples} samples high, {len(matches)} nets")
            for net, inverted in matches:
                source = driver.get(net)
                where = "register or port" if source is None else (
                    "assign" if isinstance(source, tuple) else f"{cells[source][1]} ({cells[source][0]})")
                print(f"  {'~' if inverted else ' '}{net}  from {where}")
            entries = " ".join(f"{{{{{net}}} {inverted}}}" for net, inverted in matches)
            out.write(f"set found_nets({target}) {{{entries}}}\n")


if __name__ == "__main__":
    main()
