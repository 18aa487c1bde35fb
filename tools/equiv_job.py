#!/usr/bin/env python3
"""Equivalence job for eqcheck."""

import argparse
import os
import re
import shutil
import sys

# Findings of 'gatesyn ref' under which an x of the RTL must be free to take any value
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def parse_args():
    parser = argparse.ArgumentParser(description="Lay out the inputs and the job file of an eqcheck run.")
    parser.add_argument("--work", required=True, help="working folder, a real path without links")
    parser.add_argument("--netlist", required=True, help="gate netlist to prove")
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once each")
    parser.add_argument("--clock", action="append", required=True, help="clock input, once each")
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE held in both designs")
    parser.add_argument("--remove-port", action="append", default=[], help="output taken off the netlist copy")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    return parser.parse_args()


def strip_ports(text, ports):
    """Turn each named output into an inner wire, so that what drives it is left unread."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("equiv: no module header in the netlist")
    for port in ports:
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"equiv: the netlist has no port {port}")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    args = parse_args()
    work = args.work
    if os.path.realpath(work) != os.path.abspath(work):
        sys.exit(f"equiv: {work} runs through a symbolic link")
    inputs = os.path.join(work, "in")

    # Check the reference written beforehand
    reference = os.path.join(inputs, "ref.v")
    for path in (reference, reference + ".boxes", args.netlist):
        if not os.path.isfile(path):
            sys.exit(f"equiv: {path} is missing")

    # Copy the netlist without the rewired outputs
    print(f"equiv: copying {args.netlist} without {' '.join(args.remove_port) or 'any port'}")
    with open(args.netlist) as source:
        text = strip_ports(source.read(), args.remove_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(text)

    # Copy the hints, because eqcheck follows no link
    hints = os.path.join(inputs, "stages")
    shutil.rmtree(hints, ignore_errors=True)
    shutil.copytree(args.stages, hints)

    # Let an x of the RTL take any value where the reference reports one
    kinds = set()
    findings = reference + ".findings"
    if os.path.isfile(findings):
        with open(findings) as lines:
            kinds = {line.split()[0] for line in lines if line.strip()}
    golden_x = "dont_care" if kinds & DONT_CARE_KINDS else "free"
    print(f"equiv: reference findings {sorted(kinds) or 'none'}, golden_x {golden_x}")

    # Write the job, with paths relative to the working folder
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=", 1) for item in args.constant))
    boxes = "in/ref.v.boxes"
    job = [
        "input_paths:",
        f"  - {quoted(['in/ref.v', boxes])}",
        f"  - {quoted(['in/netlist.v', boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # Two clocks need the control rule off, so glitches and crossings are left to the crossing check
    if len(args.clock) > 1:
        job.append("control_rule: off")
    if constants:
        job.append(f"constants: {{{constants}}}")
    job += [
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")
    print(f"equiv: wrote {os.path.join(work, 'job.yaml')}")


if __name__ == "__main__":
    main()
