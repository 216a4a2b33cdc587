#!/usr/bin/env python3
"""Lay out an eqcheck job: inputs one folder below the job, scan outputs off both designs."""

import argparse
import re
import shutil
import sys
from pathlib import Path

SCAN_OUTPUTS = ("scan_out", "scan_ref_out")
PHYSICAL_CELL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\n", re.M)
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def strip_outputs(text, names):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv_job: no module header in the netlist")
    ports = [p.strip() for p in header.group(1).split(",")]
    kept = [p for p in ports if p.split("[")[0].strip("\\ ") not in names]
    if len(kept) == len(ports):
        sys.exit("equiv_job: the netlist has none of the outputs " + " ".join(names))
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for name in names:
        text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?" + name + r"\s*;", r"wire \g<1>" + name + ";", text)
        if count > 1:
            sys.exit("equiv_job: " + name + " is declared twice")
    return text


def copy_netlist(source, target):
    # Tap, fill and decap cells have no Liberty view and no logic.
    text = PHYSICAL_CELL.sub("", Path(source).read_text())
    target.write_text(strip_outputs(text, SCAN_OUTPUTS))


def quoted(items):
    return "[" + ", ".join("'" + item + "'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--job", required=True, help="real folder of the job")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference of the RTL, with its .boxes")
    parser.add_argument("--golden-netlist", help="compare with this netlist, register by register, not with the RTL")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="folder of synthesize -stages")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    job = Path(args.job).resolve()
    inputs = job / "in"
    if job.exists():
        shutil.rmtree(job)
    inputs.mkdir(parents=True)

    reference = Path(args.reference)
    shutil.copy(reference.with_name(reference.name + ".boxes"), inputs / "boxes.v")
    copy_netlist(args.netlist, inputs / "net.v")

    lines = [
        "verilog_design1_top: '" + args.top + "'",
        "verilog_design2_top: '" + args.top + "'",
        "liberty_files: " + quoted(str(Path(lib).resolve()) for lib in args.lib),
        "clock: " + quoted(args.clock),
        "control_rule: off",
        "constants: {scan_en: 0}",
        "budget_wall_s: " + str(args.wall),
        "threads: " + str(args.threads),
        "report_json: report.json",
        "log_file: equiv.log",
    ]

    if args.golden_netlist:
        # Layout keeps every register name of synthesis, but adds spare flops that no register of the
        # synthesized netlist matches, and paired registers refuse them. The registers are left free,
        # in mode settled, and the spares then show as flops that nothing reads.
        copy_netlist(args.golden_netlist, inputs / "golden.v")
        lines[:0] = [
            "input_paths:",
            "  - ['in/golden.v', 'in/boxes.v']",
            "  - ['in/net.v', 'in/boxes.v']",
        ]
        lines.append("mode: settled")
    else:
        shutil.copy(reference, inputs / "ref.v")
        if args.stages:
            shutil.copytree(args.stages, inputs / "stages")
            # The stages name the register file without defining it, and the checker drops a stage
            # whose modules it cannot find, so each gets the box.
            boxes = (inputs / "boxes.v").read_text()
            for stage in (inputs / "stages").glob("*.v"):
                with stage.open("a") as text:
                    text.write("\n" + boxes)
        # An x in the reference must be free to match either value where the RTL leaves it open.
        golden_x = "free"
        findings = reference.with_name(reference.name + ".found")
        if findings.exists():
            kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
            if kinds & X_FINDINGS:
                golden_x = "dont_care"
        lines[:0] = [
            "input_paths:",
            "  - ['in/ref.v', 'in/boxes.v']",
            "  - ['in/net.v', 'in/boxes.v']",
        ]
        lines += [
            "mode: replace",
            "golden_x: " + golden_x,
            "coarse_cells: true",
            "hints: " + quoted(["in/stages"] if args.stages else []),
        ]

    (job / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
