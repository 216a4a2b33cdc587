#!/usr/bin/env python3
"""Write the design file of the patched copy, with its paths under the copy's folder."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    args = parser.parse_args()

    copy = Path(args.copy)
    design = json.loads((copy / "design.json").read_text())

    def moved(path):
        return str(copy / path)

    # Sources, bench and model move with the copy; the plan, flow and constraints stay where they are.
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    design["model"] = moved(design["model"])

    (copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
