#!/usr/bin/env python3
"""Compare the hold slacks of two runs of scripts/hold_slacks.tcl, endpoint by endpoint."""

import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"hold_correlation: {path}:{number}: cannot read '{line.rstrip()}'")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"hold_correlation: {path} holds no endpoint")
    return slacks


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


parser = argparse.ArgumentParser()
parser.add_argument("estimate", help="slacks of the earlier stage")
parser.add_argument("reference", help="slacks of the later stage or of sign-off's parasitics")
parser.add_argument("--near", type=float, default=20.0,
                    help="endpoints under this reference slack (ps) count as near")
args = parser.parse_args()

estimate = read_slacks(args.estimate)
reference = read_slacks(args.reference)
common = sorted(set(estimate) & set(reference))
if not common:
    sys.exit("hold_correlation: the two files share no endpoint")

# Estimate less reference: a positive difference means the estimate was optimistic.
differences = sorted(estimate[name] - reference[name] for name in common)
near = sorted(estimate[name] - reference[name] for name in common if reference[name] < args.near)
print(f"endpoints compared {len(common)} (estimate {len(estimate)}, reference {len(reference)})")
print("estimate less reference, ps: " + ", ".join(
    f"{label} {quantile(differences, share):+.1f}"
    for label, share in (("min", 0.0), ("1%", 0.01), ("median", 0.5), ("99%", 0.99),
                         ("99.9%", 0.999), ("max", 1.0))))
if near:
    print(f"near endpoints (reference under {args.near:g} ps) {len(near)}: "
          f"median {quantile(near, 0.5):+.1f}, 99% {quantile(near, 0.99):+.1f}, max {near[-1]:+.1f}")
