#!/usr/bin/env python3
"""Write the file list of the four-state reset check, for the RTL or a netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

from scan_flush import (MACRO_MODEL, ROOT, Netlist, NetlistError, model_pins, write_cell_models,
                        write_empty_models)

BENCH = ROOT / "tests/reset/reset_xcheck_tb.sv"


def drop_reset(source, register, target):
    """Copy an RTL file with one register's assignment taken out of its reset branch."""
    text = source.read_text()
    pattern = re.compile(r"(if\s*\(\s*reset\s*\)\s*begin\b)(.*?)(\bend\b)", re.S)
    for match in pattern.finditer(text):
        body, count = re.subn(rf"^[ \t]*{re.escape(register)}\s*<=[^;]*;\n", "", match.group(2), flags=re.M)
        if count:
            target.write_text(text[:match.start(2)] + body + text[match.end(2):])
            return
    raise NetlistError(f"{source} resets no register named {register}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="check this netlist instead of the RTL")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL, from the root")
    parser.add_argument("--drop-reset", metavar="FILE:REGISTER",
                        help="check a copy of the RTL in which REGISTER of FILE is not reset")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        models = out / "cell_models.v"
        write_cell_models(args.platform, models)
        files = [BENCH, models.resolve(), MACRO_MODEL]
        if args.netlist:
            netlist = Netlist(args.netlist)
            physical = out / "physical_cells.v"
            write_empty_models(netlist, model_pins(models), physical)
            files += [physical.resolve(), Path(args.netlist).resolve()]
        else:
            design = json.loads((ROOT / args.design).read_text())
            sources = [ROOT / name for name in design["files"]]
            if args.drop_reset:
                name, register = args.drop_reset.split(":")
                changed = (ROOT / name).resolve()
                if changed not in [source.resolve() for source in sources]:
                    raise NetlistError(f"{name} is not an RTL file of the design")
                copy = out / changed.name
                drop_reset(changed, register, copy)
                sources = [copy.resolve() if source.resolve() == changed else source for source in sources]
                print(f"xcheck: {register} of {name} is not reset in {copy}")
            files += sources
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"xcheck: {error}")
        return 1

    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    print(f"xcheck: file list {out / 'files.f'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
