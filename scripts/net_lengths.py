#!/usr/bin/env python3
"""Routed length of named nets in a DEF, by layer."""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def net_blocks(path, wanted):
    """The text of each wanted net's entry in the NETS section."""
    blocks = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                current = name if name in wanted else None
                if current:
                    blocks[current] = []
            if current:
                blocks[current].append(stripped)
                if stripped.endswith(";"):
                    current = None
    return blocks


def lengths(lines, units):
    """Length in um by layer of one net's routed segments."""
    by_layer = {}
    text = " ".join(lines)
    for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in POINT.findall(segment):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        run = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        by_layer[layer] = by_layer.get(layer, 0) + run / units
    return by_layer


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    args = parser.parse_args()

    units = None
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    if not units:
        sys.exit(f"net_lengths: no UNITS line in {args.def_file}")

    blocks = net_blocks(args.def_file, set(args.nets))
    missing = [name for name in args.nets if name not in blocks]
    for name in args.nets:
        if name in missing:
            print(f"{name:36s} not in the DEF")
            continue
        by_layer = lengths(blocks[name], units)
        total = sum(by_layer.values())
        layers = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(by_layer.items()) if length >= 0.05)
        print(f"{name:36s} {total:8.1f} um  {layers if layers else 'no wire'}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
