#!/usr/bin/env python3
"""Put the source SDC's reason over each timing exception of a written SDC, and check it stands alone."""

import argparse
import re
import sys

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_clock_groups", "set_disable_timing", "set_logic_zero", "set_logic_one", "set_logic_dc")


def reason(lines, number):
    """Comment lines nearest above source line NUMBER (1-based) in its paragraph."""
    found = []
    index = number - 2
    while index >= 0:
        text = lines[index].strip()
        if not text:
            break
        if text.startswith("#"):
            found.insert(0, text)
        elif found:
            break
        index -= 1
    return found


def statements(lines):
    """(first index, last index + 1, text) of each statement, continuation lines joined."""
    start, parts = None, []
    for index, line in enumerate(lines):
        if start is None:
            start = index
        parts.append(line.rstrip("\\").rstrip())
        if not line.endswith("\\"):
            yield start, index + 1, " ".join(parts)
            start, parts = None, []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("written", help="the SDC from write_sdc")
    parser.add_argument("--source", required=True, help="the SDC that the session read")
    parser.add_argument("--calls", required=True, help="command, source line, flags and objects of each call")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    source = open(args.source).read().splitlines()
    calls = []
    with open(args.calls) as handle:
        for line in handle:
            command, number, flags, names = (line.rstrip("\n").split("\t") + ["", "", ""])[:4]
            calls.append({"command": command, "line": int(number), "flags": set(flags.split()),
                          "names": set(names.split()), "reason": reason(source, int(number))})

    written = open(args.written).read().splitlines()
    out = []
    missing = []
    count = 0
    for start, end, text in statements(written):
        words = text.split()
        if not words or words[0] not in EXCEPTIONS:
            out += written[start:end]
            continue
        count += 1
        flags = {word for word in words[1:] if re.fullmatch(r"-[a-z_]+", word)}
        names = set()
        for group in re.findall(r"\[get_\w+(?:\s+-\w+)*\s+\{([^}]*)\}\]", text):
            names.update(group.split())
        matches = [call for call in calls if call["command"] == words[0] and names and names <= call["names"]]
        if len({tuple(call["reason"]) for call in matches}) > 1:
            matches = [call for call in matches if call["flags"] == flags]
        reasons = {tuple(call["reason"]) for call in matches}
        if not matches:
            missing.append((start + 1, text[:100], "no call in the source made it"))
        elif len(reasons) > 1:
            missing.append((start + 1, text[:100], "calls with different reasons made it"))
        elif not next(iter(reasons)):
            missing.append((start + 1, text[:100], f"no comment above line {matches[0]['line']} of {args.source}"))
        else:
            out += list(next(iter(reasons)))
        out += written[start:end]

    # Standing alone
    for number, line in enumerate(out, 1):
        if re.match(r"\s*source\b", line) or re.search(r"(^|[\s{\"'])/(opt|usr|var|home|tmp|work|etc)/", line):
            missing.append((number, line[:100], "a sourced file or a path of this machine"))

    for number, text, why in missing:
        print(f"sdc_reasons: {args.written}:{number}: {' '.join(text.split())} ({why})")
    if missing:
        sys.exit(f"sdc_reasons: {len(missing)} problems in {args.written}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"sdc_reasons: {count} exceptions in {args.output}, each with its reason from {args.source}")


if __name__ == "__main__":
    main()
