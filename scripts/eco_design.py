#!/usr/bin/env python3
"""Write the design description of the ECO's patched copy.

Every RTL file is taken from the copy. A bench file is taken from the copy only where
a patch changed it, so an unpatched bench stays the released one.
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

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
