#!/usr/bin/env python3
"""Write the design description of a patched copy (the ECO's, or a grade's).

Every RTL file is taken from the copy. A bench file is taken from the copy only where
a patch changed it, so an unpatched bench stays the released one. A grade also gives its
clock periods and its layout settings.
"""
import argparse
import filecmp
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--source", required=True, help="root of the patched copy")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="clock period and target of a clock port")
    parser.add_argument("--flow-config", help="layout settings of the copy")
    parser.add_argument("--flow-sdc", nargs="+", help="constraints of the copy's main mode")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def copied(path):
        copy = os.path.join(args.source, path)
        if not os.path.isfile(copy):
            sys.exit(f"eco_design: {copy} is missing from the patched copy")
        return copy

    design["files"] = [copied(path) for path in design["files"]]
    bench_files = []
    for path in design["bench"]["files"]:
        copy = copied(path)
        bench_files.append(path if filecmp.cmp(path, copy, shallow=False) else copy)
    design["bench"]["files"] = bench_files

    for setting in args.period:
        port, _, value = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not value:
            sys.exit(f"eco_design: no single clock port {port} for --period {setting}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(value)
    if args.flow_config:
        design["flow"]["config"] = args.flow_config
    if args.flow_sdc:
        design["flow"]["sdc"] = args.flow_sdc

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
