#!/usr/bin/env python3
"""Write an eqcheck job that proves a gate netlist equal to the RTL, and its reference."""
import argparse
import os
import re
import shutil
import subprocess
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def drop_output_port(text, port):
    # The port becomes an inner wire, so whatever drives it stays and nothing reads it.
    module_head = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in module_head.group(1).split(",")]
    kept = ", ".join(name for name in ports if name != port)
    text = text[:module_head.start(1)] + kept + text[module_head.end(1):]
    text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                          rf"wire\1{port};", text, count=1)
    if count != 1:
        sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hints")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", default="8")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    root = os.getcwd()
    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)

    # Reference
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(out, "findings.txt"), "--threads", args.threads]
    for lib in args.libs:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.join(root, name) for name in args.files]
    with open(os.path.join(out, "ref.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"eqcheck_job: the reference was not written, see {out}/ref.log")

    # An x in the reference (a read past the end of an array, say) may take any value in the netlist.
    findings = open(os.path.join(out, "findings.txt")).read().splitlines()
    unknowns = [line for line in findings if line.split(" ")[0] in ("x", "undriven", "full_case", "parallel_case")]

    # Candidate
    with open(args.netlist) as source:
        netlist = source.read()
    for port in args.remove_port:
        netlist = drop_output_port(netlist, port)
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(netlist)

    # The hints name the job keys that they need in their first lines.
    hints = []
    needs = []
    if args.hints:
        shutil.copytree(args.hints, os.path.join(inputs, "hints"))
        hints = ["in/hints"]
        for line in open(os.path.join(args.hints, "hints.lec")):
            need = re.match(r"# the job needs (.*)", line)
            if need:
                needs += [item.strip() for item in need.group(1).split(",")]

    # Job
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs)}",
        "mode: replace",
        f"golden_x: {'dont_care' if unknowns else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
    ]
    # With two clocks the pulse rule cannot hold, and the crossings are judged by sign-off instead.
    if len(args.clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.reset:
        resets = ", ".join(item.replace("=", ": ") for item in args.reset)
        lines.append(f"reset: {{{resets}}}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
    lines += needs
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(out, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(out)


if __name__ == "__main__":
    main()
