#!/usr/bin/env python3
"""Four-state run of gostyn_ecc after reset: no control output may be unknown once reset has acted.

The simulator command comes from the make fragment, with {files} and {top} in it. The bench
(tb/fourstate_tb.sv) prints FOURSTATE PASS or FOURSTATE FAIL as its verdict.
"""
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

TOP = "fourstate_tb"
TIME_LIMIT_S = 900


def write_cell_models(netlist_path, liberty, sources, path):
    """Zero-delay models of the netlist's cells from Liberty, the macros' models aside."""
    netlist = cell_models.read_netlist(netlist_path)
    used = {instance.cell for instance in netlist.instances}
    cells = cell_models.read_liberty(liberty, used)
    modelled = set()
    for source in sources:
        modelled |= set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(source).read_text(), re.M))
    models = []
    for name in sorted(used - modelled):
        if name in cells:
            models.append(cell_models.write_cell_model(cells[name]))
        elif not any(instance.pins for instance in netlist.instances if instance.cell == name):
            models.append(cell_models.write_empty_model(name))
        else:
            raise ValueError(f"cell {name} has no Liberty view and no model")
    path.write_text("\n".join(models))
    return str(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sim", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--build", default="build/bench/fourstate", help="scratch folder")
    parser.add_argument("--reset-ns", type=float, default=40.0, help="length of the reset pulse (0: none)")
    parser.add_argument("--files", nargs="+", required=True, help="sources in compile order")
    parser.add_argument("--netlist", help="gate netlist of the top, run instead of the RTL in --files")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files for every cell of the netlist")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    missing = [name for name in args.files if not pathlib.Path(name).is_file()]
    if missing:
        print(f"fourstate: FAIL, missing sources: {' '.join(missing)}")
        return 1
    files = list(args.files)
    if args.netlist:
        try:
            files = [write_cell_models(args.netlist, args.liberty, args.files, build / "cells.v"), args.netlist] + files
        except (OSError, ValueError) as error:
            print(f"fourstate: FAIL, no cell models for {args.netlist}: {error}")
            return 1
    file_list = build / "files.f"
    file_list.write_text("\n".join(files) + "\n")

    command = shlex.split(args.sim.format(files=file_list, top=TOP)) + [f"+reset_ns={args.reset_ns}"]
    log = build / f"reset_{args.reset_ns:g}ns.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TIME_LIMIT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"fourstate: FAIL, the simulator did not finish: {error}")
        return 1
    log.write_text(result.stdout)

    verdicts = [line.strip() for line in result.stdout.splitlines() if line.startswith("FOURSTATE")]
    if result.returncode == 0 and verdicts and verdicts[-1] == "FOURSTATE PASS":
        print(f"fourstate: PASS (reset {args.reset_ns:g} ns, log {log})")
        return 0
    reason = "; ".join(verdicts[-4:]) if verdicts else "no verdict printed"
    print(f"fourstate: FAIL (reset {args.reset_ns:g} ns, exit {result.returncode}): {reason}; log {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
