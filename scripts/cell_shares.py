#!/usr/bin/env python3
"""Hold-buffer share of standard-cell area and SLVT share of cells, from a placed or routed DEF."""
import argparse
import pathlib
import re
import sys

# Well taps, fillers and decaps are left out of every figure.
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ANTENNACELL", "ENDCAP"}


def read_lef_cells(paths):
    """Master name -> (class, area in um2)."""
    masters = {}
    for path in paths:
        name = None
        kind = ""
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                kind = ""
                masters[name] = ("", 0.0)
            elif name and words[0] == "CLASS":
                kind = " ".join(word for word in words[1:] if word != ";")
                masters[name] = (kind, masters[name][1])
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name] = (kind, float(words[1]) * float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def_components(path):
    """(instance, master) pairs from the COMPONENTS section."""
    text = pathlib.Path(path).read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError(f"no COMPONENTS section in {path}")
    declared = int(match.group(1))
    components = []
    for record in match.group(2).split(";"):
        words = record.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != declared:
        raise ValueError(f"{path} declares {declared} components but {len(components)} were read")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--hold-pattern", default=r"hold\d+",
                        help="regular expression for the whole name of a hold-repair buffer")
    parser.add_argument("--slvt-pattern", default=r"_SL$", help="regular expression for an SLVT master")
    parser.add_argument("--hold-limit-pct", type=float, default=10.0, help="hold buffers below this share of area")
    parser.add_argument("--slvt-limit-pct", type=float, default=28.0, help="SLVT cells at most this share")
    args = parser.parse_args()

    try:
        masters = read_lef_cells(args.lef)
        components = read_def_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"CELL SHARES FAIL: {error}")
        return 1

    # Standard cells only
    unknown = sorted({master for _, master in components if master not in masters})
    if unknown:
        print(f"CELL SHARES FAIL: no LEF for {len(unknown)} masters, for example {unknown[0]}")
        return 1
    hold = re.compile(args.hold_pattern)
    slvt = re.compile(args.slvt_pattern)
    cells = 0
    area = 0.0
    slvt_cells = 0
    hold_cells = 0
    hold_area = 0.0
    hold_masters = {}
    for name, master in components:
        kind, size = masters[master]
        words = kind.split()
        if not words or words[0] != "CORE" or PHYSICAL_CLASSES & set(words[1:]):
            continue
        cells += 1
        area += size
        if slvt.search(master):
            slvt_cells += 1
        if hold.fullmatch(name):
            hold_cells += 1
            hold_area += size
            hold_masters[master] = hold_masters.get(master, 0) + 1
    if cells == 0 or area == 0:
        print(f"CELL SHARES FAIL: no standard cells in {args.def_file}")
        return 1

    hold_pct = 100.0 * hold_area / area
    slvt_pct = 100.0 * slvt_cells / cells
    hold_pass = hold_pct < args.hold_limit_pct
    slvt_pass = slvt_pct <= args.slvt_limit_pct
    print(f"DEF {args.def_file}")
    print(f"Hold buffers are the instances whose whole name matches '{args.hold_pattern}'.")
    print(f"{'Figure':<34} {'Count':>8} {'Area um2':>10} {'Share':>8} {'Limit':>8}  Result")
    print(f"{'Standard cells':<34} {cells:>8} {area:>10.1f}")
    print(f"{'Hold buffers (share of area)':<34} {hold_cells:>8} {hold_area:>10.1f} {hold_pct:>7.2f}% "
          f"{'<' + format(args.hold_limit_pct, 'g') + '%':>8}  {'PASS' if hold_pass else 'FAIL'}")
    print(f"{'SLVT cells (share of cells)':<34} {slvt_cells:>8} {'':>10} {slvt_pct:>7.2f}% "
          f"{format(args.slvt_limit_pct, 'g') + '%':>8}  {'PASS' if slvt_pass else 'FAIL'}")
    for master, count in sorted(hold_masters.items(), key=lambda item: -item[1]):
        print(f"  hold buffer master {master}: {count}")
    passed = hold_pass and slvt_pass
    print(f"CELL SHARES {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
