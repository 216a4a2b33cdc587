#!/usr/bin/env python3
"""Hand-written mutations of an ECO's logic, each run against that ECO's directed runs of the bench."""

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RUNS = ["+test=copy_errors", "+test=copy_error_counts"]

# name, file, text of the patched RTL, its replacement, what the mutation breaks
MUTATIONS = [
    ("read-count-wraps", "ire_config.sv",
     "if (copy_read_error & ~&copy_read_errors) begin",
     "if (copy_read_error) begin",
     "the read count wraps instead of stopping at 0xFFFF"),
    ("write-count-wraps", "ire_config.sv",
     "if (copy_write_error & ~&copy_write_errors) begin",
     "if (copy_write_error) begin",
     "the write count wraps instead of stopping at 0xFFFF"),
    ("write-stops-on-read", "ire_config.sv",
     "if (copy_write_error & ~&copy_write_errors) begin",
     "if (copy_write_error & ~&copy_read_errors) begin",
     "the write count stops when the read count is full"),
    ("start-keeps-counts", "ire_config.sv",
     "if (reset | start) begin\n      copy_read_errors <= 16'd0;",
     "if (reset) begin\n      copy_read_errors <= 16'd0;",
     "START does not clear the counts"),
    ("reset-keeps-counts", "ire_config.sv",
     "if (reset | start) begin\n      copy_read_errors <= 16'd0;",
     "if (start) begin\n      copy_read_errors <= 16'd0;",
     "a core reset does not clear the counts"),
    ("start-read-not-zero", "ire_config.sv",
     "read_value = start ? 64'd0 : {32'd0, copy_write_errors, copy_read_errors};",
     "read_value = {32'd0, copy_write_errors, copy_read_errors};",
     "a CfgRd in the cycle of the start pulse reads the old counts"),
    ("writes-into-read-count", "ire_config.sv",
     "if (copy_read_error & ~&copy_read_errors) begin",
     "if ((copy_read_error | copy_write_error) & ~&copy_read_errors) begin",
     "write errors are counted in the read count too"),
    ("index-as-15", "ire_config.sv",
     "INDEX_COPY_ERRORS = 7'd14;",
     "INDEX_COPY_ERRORS = 7'd15;",
     "COPY_ERRORS is decoded at index 15"),
    ("id-unchanged", "ire_config.sv",
     "ID_VALUE = 64'h0000_0002_4952_4500;",
     "ID_VALUE = 64'h0000_0001_4952_4500;",
     "ID keeps the value of release 1.1"),
    ("error-not-poisoned", "ire_response.sv",
     "rp_drs_poison | input_read_error,",
     "rp_drs_poison,",
     "old data with an error opcode is taken as clean"),
    ("read-migration-ignored", "ire_response.sv",
     "input_read_error & (rp_drs_tag[13:7] == mig_id);",
     "input_read_error;",
     "read errors of any migration are counted"),
    ("write-migration-ignored", "ire_response.sv",
     "input_write_error & (rp_ndr_tag[13:7] == mig_id);",
     "input_write_error;",
     "write errors of any migration are counted"),
    ("live-tag-taken", "ire_response.sv",
     "assign input_read_error = rp_drs_tag[15] & ~rp_drs_tag[14]",
     "assign input_read_error = ~rp_drs_tag[14]",
     "live read responses with an error opcode are counted and poisoned"),
    ("write-channel-ignored", "ire_response.sv",
     "assign input_write_error = rp_ndr_tag[15] & rp_ndr_tag[14]",
     "assign input_write_error = rp_ndr_tag[15]",
     "a copy read's tag on rp_ndr is counted as a write error"),
    ("counted-while-waiting", "ire_response.sv",
     "copy_read_error <= rp_drs_valid & rp_drs_ready & input_read_error",
     "copy_read_error <= rp_drs_valid & input_read_error",
     "a read error is counted in every cycle it waits at the port"),
    ("merged-bytes-poisoned", "ire_copy_buffer.sv",
     "if (|fill_byte_mask) begin\n            entry_poison[entry] <= entry_poison[entry] | copy_read_response_poison;",
     "if (1'b1) begin\n            entry_poison[entry] <= entry_poison[entry] | copy_read_response_poison;",
     "poisoned old data sets the flag even when every byte is already merged"),
]

# The RTL instantiates the kit's clock-gate cell, whose own model needs the kit's primitives.
# A latch and an AND stand in for it.
CLOCK_GATE_MODEL = """\
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


class InputError(Exception):
    pass


def load_design(source):
    design_path = source / "design.json"
    if not design_path.is_file():
        raise InputError(f"{design_path} does not exist; make eco-sources writes it")
    design = json.loads(design_path.read_text())
    return design["files"], design["bench"]["files"], design["bench"]["inc"], design["bench"]["top"]


def write_copy(folder, rtl_files, mutation, bench_files, bench_inc, models):
    """Copy the RTL into folder, apply the mutation, and write the file list."""
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)
    sources = []
    for path in rtl_files:
        text = Path(path).read_text()
        if mutation and Path(path).name == mutation[1]:
            text = text.replace(mutation[2], mutation[3])
        copy = folder / "rtl" / Path(path).name
        copy.write_text(text)
        sources.append(copy.resolve())
    gate_model = folder / "clock_gate_model.sv"
    gate_model.write_text(CLOCK_GATE_MODEL)
    lines = [str(gate_model.resolve())] + [str(Path(path).resolve()) for path in models]
    lines += [str(path) for path in sources]
    lines += [f"+incdir+{Path(path).resolve()}" for path in bench_inc]
    lines += [str(Path(path).resolve()) for path in bench_files]
    (folder / "files.f").write_text("\n".join(lines) + "\n")


def check_anchors(rtl_files, mutations):
    by_name = {Path(path).name: Path(path) for path in rtl_files}
    for name, file_name, old, _, _ in mutations:
        if file_name not in by_name:
            raise InputError(f"mutation {name}: {file_name} is not a source of the design")
        count = by_name[file_name].read_text().count(old)
        if count != 1:
            raise InputError(f"mutation {name}: its text occurs {count} times in {by_name[file_name]}, not once")


def run_command(template, folder, top, plusargs, log, timeout, bench=True):
    """Run one command into its log. Returns what went wrong, or None."""
    command = template.format(files=shlex.quote(str(folder / "files.f")), top=top,
                              work=shlex.quote(str(folder)), plusargs=plusargs)
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "timed out"
    lines = Path(log).read_text(errors="replace").splitlines()
    if "BENCH FAIL" in lines:
        return "BENCH FAIL"
    if result.returncode != 0:
        return f"exit {result.returncode}"
    if bench and "BENCH PASS" not in lines:
        return "no BENCH PASS"
    return None


def try_copy(folder, args, top):
    """Build and run one copy. Returns the failing runs with what went wrong."""
    if args.build:
        problem = run_command(args.build, folder, top, "", folder / "build.log", args.timeout, bench=False)
        if problem:
            return [f"build ({problem})"]
    failures = []
    for plusargs in args.runs:
        log = folder / (plusargs.strip("+").replace(" +", "_").replace("=", "-") + ".log")
        problem = run_command(args.run, folder, top, plusargs, log, args.timeout)
        if problem:
            failures.append(f"{plusargs} ({problem})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="build/eco/src", help="patched copy with its design.json")
    parser.add_argument("--work", default="build/eco/mutants", help="folder for the mutated copies")
    parser.add_argument("--build", default=os.environ.get("MUTANT_BUILD"),
                        help="command that builds a copy, with {files}, {top} and {work}")
    parser.add_argument("--run", default=os.environ.get("MUTANT_RUN"),
                        help="command that runs a copy, with {files}, {top}, {work} and {plusargs}")
    parser.add_argument("--list", help="Python file with the MUTATIONS and RUNS of another ECO (default: ECO 1's)")
    parser.add_argument("--runs", nargs="+", help="plusargs of each run (default: the list's RUNS)")
    parser.add_argument("--models", nargs="*", help="model files of the macros (default: SOURCE/tb/models/*.sv)")
    parser.add_argument("--only", nargs="+", help="names of the mutations to try")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one build or run")
    args = parser.parse_args()

    if not args.run:
        parser.error("give the simulation command with --run or MUTANT_RUN")
    source = Path(args.source)
    work = Path(args.work)
    try:
        table = {"MUTATIONS": MUTATIONS, "RUNS": RUNS}
        if args.list:
            table = {}
            exec(Path(args.list).read_text(), table)
        all_mutations = table["MUTATIONS"]
        if args.runs is None:
            args.runs = table["RUNS"]
        rtl_files, bench_files, bench_inc, top = load_design(source)
        models = args.models
        if models is None:
            models = sorted(str(path) for path in (source / "tb/models").glob("*.sv"))
        check_anchors(rtl_files, all_mutations)
        mutations = [mutation for mutation in all_mutations if not args.only or mutation[0] in args.only]
        unknown = set(args.only or []) - {mutation[0] for mutation in all_mutations}
        if unknown:
            raise InputError(f"no mutation named {', '.join(sorted(unknown))}")
    except (InputError, OSError, KeyError, ValueError) as problem:
        print(f"mutants: {problem}")
        return 2

    # unmutated copy first
    write_copy(work / "unmutated", rtl_files, None, bench_files, bench_inc, models)
    failures = try_copy(work / "unmutated", args, top)
    if failures:
        for failure in failures:
            print(f"mutants: unmutated copy fails {failure}, see {work / 'unmutated'}")
        return 1
    print(f"mutants: unmutated copy passes {' '.join(args.runs)}")

    for mutation in mutations:
        write_copy(work / mutation[0], rtl_files, mutation, bench_files, bench_inc, models)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda mutation: try_copy(work / mutation[0], args, top), mutations))

    survivors = 0
    width = max(len(mutation[0]) for mutation in mutations)
    for mutation, failures in zip(mutations, results):
        survivors += not failures
        print(f"{mutation[0]:<{width}}  {'caught' if failures else 'SURVIVED'}  {mutation[4]}")
        for failure in failures:
            print(f"{'':<{width}}    {failure}")
    print(f"mutants: {len(mutations) - survivors} of {len(mutations)} caught")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
