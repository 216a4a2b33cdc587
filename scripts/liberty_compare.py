#!/usr/bin/env python3
"""Compare the port timing arcs of two Liberty views of the block and list the arcs that moved."""

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'values\s*\(([^)]*)\)\s*;', re.S)
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def closing_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def groups(text, kind):
    """Yield (name, body) of each group of a kind at any depth below the text."""
    for match in GROUP.finditer(text):
        if match.group(1) == kind:
            open_brace = match.end() - 1
            yield match.group(2), text[open_brace + 1:closing_brace(text, open_brace)]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def templates(text):
    """Variables and indices of each table template."""
    result = {}
    for name, body in groups(text, "lu_table_template"):
        attributes = dict(ATTRIBUTE.findall(body))
        variables = [attributes.get(f"variable_{axis}") for axis in (1, 2) if f"variable_{axis}" in attributes]
        indices = [numbers(found) for found in re.findall(r'index_\d\s*\(([^)]*)\)', body)]
        result[name] = (variables, indices)
    return result


def interpolate(axis, value):
    """Lower index and weight of a value on one axis, clamped to the table's ends."""
    if len(axis) == 1:
        return 0, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            weight = (value - low) / (high - low) if high != low else 0.0
            return index, min(max(weight, 0.0), 1.0)


def evaluate(variables, indices, values):
    """The table at a 20 ps transition and a 4 fF load, the ports' own operating point."""
    points = [4.0 if "capacitance" in variable else 20.0 for variable in variables]
    if len(indices) == 1:
        index, weight = interpolate(indices[0], points[0])
        row = values
        return row[index] + weight * (row[min(index + 1, len(row) - 1)] - row[index])
    columns = len(indices[1])
    row_index, row_weight = interpolate(indices[0], points[0])
    column_index, column_weight = interpolate(indices[1], points[1])

    def at(row, column):
        return values[min(row, len(indices[0]) - 1) * columns + min(column, columns - 1)]

    top = at(row_index, column_index) + column_weight * (at(row_index, column_index + 1) - at(row_index, column_index))
    bottom = at(row_index + 1, column_index) + column_weight * (at(row_index + 1, column_index + 1)
                                                                 - at(row_index + 1, column_index))
    return top + row_weight * (bottom - top)


def arcs(path):
    """Each arc's value at the operating point, by (pin, related pin, timing type, table)."""
    text = Path(path).read_text()
    known = templates(text)
    result = {}
    for pin, pin_body in groups(text, "pin"):
        for _, timing_body in groups(pin_body, "timing"):
            attributes = dict(ATTRIBUTE.findall(timing_body.split("{")[0]))
            related = attributes.get("related_pin", "")
            kind = attributes.get("timing_type", "combinational")
            for table in TABLES:
                for template, table_body in groups(timing_body, table):
                    found = VALUES.search(table_body)
                    if found is None or template not in known:
                        continue
                    variables, indices = known[template]
                    own = [numbers(index) for index in re.findall(r'index_\d\s*\(([^)]*)\)', table_body)]
                    indices = own + indices[len(own):]
                    result[(pin, related, kind, table)] = evaluate(variables, indices, numbers(found.group(1)))
    if not result:
        sys.exit(f"liberty_compare: no timing arcs in {path}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="Liberty view of the earlier layout")
    parser.add_argument("after", help="Liberty view of the later layout, same corner")
    parser.add_argument("--limit", type=float, default=1.0, help="ps of change that counts as a move")
    parser.add_argument("-o", "--output", help="write the table here as reStructuredText")
    parser.add_argument("--run", default="", help="names of the two layouts, for the table's caption")
    args = parser.parse_args()

    before = arcs(args.before)
    after = arcs(args.after)
    missing = sorted(set(before) ^ set(after))
    if missing:
        for key in missing[:10]:
            print(f"liberty_compare: arc {key} is in only one view")
        return 1

    # Largest change of each pin's arcs at the operating point, by kind of arc
    moved = {}
    for key in sorted(before):
        change = after[key] - before[key]
        pin, related, kind, table = key
        entry = (pin, related, kind)
        if entry not in moved or abs(change) > abs(moved[entry]):
            moved[entry] = change

    listed = sorted((entry, change) for entry, change in moved.items() if abs(change) >= args.limit)
    largest = max(moved.items(), key=lambda item: abs(item[1]))
    print(f"liberty_compare: {len(before)} tables of {len(moved)} arcs, {len(listed)} moved by "
          f"{args.limit:g} ps or more; largest {largest[1]:+.2f} ps on {largest[0][0]} ({largest[0][2]})")

    lines = [".. Generated by scripts/liberty_compare.py. Do not edit; rerun it.", ""]
    if args.run:
        lines += [f"Arcs of {Path(args.after).name} that moved by {args.limit:g} ps or more from {args.run}.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "   :widths: 34 18 28 20", "",
              "   * - Pin", "     - Related pin", "     - Arc", "     - Largest change (ps)"]
    for (pin, related, kind), change in listed:
        lines += [f"   * - ``{pin}``", f"     - ``{related}``" if related else "     - none",
                  f"     - {kind}", f"     - {change:+.2f}"]
    if not listed:
        lines += ["   * - none", "     -", "     -", "     -"]
    for line in lines[4:] if not args.output else []:
        print(line)
    if args.output:
        Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
