#!/usr/bin/env python3
"""Hold-buffer area, cell area and full-load power of a layout against the one it recovers from."""

import argparse
import re
import sys


class CheckError(Exception):
    pass


CLASSES = ("macro", "port", "scan", "other")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def hold_table(path):
    text = read(path)
    if not text.rstrip().endswith("end"):
        raise CheckError(f"{path} is cut off")
    table = {}
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "hold" and len(fields) == 4:
            table[fields[1]] = (int(fields[2]), float(fields[3]))
    if set(table) != set(CLASSES):
        raise CheckError(f"{path} lacks a hold-buffer class")
    return table


def power(path):
    text = read(path)
    total = re.search(r"^Hold buffers in all: (\d+) cells, idle ([0-9.]+) mW, full load ([0-9.]+) mW", text, re.M)
    cells = re.search(r"^IDLE POWER (PASS|FAIL) .* full_mW=([0-9.]+)", text, re.M)
    if not total or not cells:
        raise CheckError(f"{path} has no hold-buffer power or no full-load figure")
    return int(total.group(1)), float(total.group(3)), float(cells.group(2))


def cell_area(path):
    match = re.search(r"^Standard cells\s+(\d+)\s+([0-9.]+)", read(path), re.M)
    if not match:
        raise CheckError(f"{path} has no standard-cell area")
    return float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for side in ("reference", "candidate"):
        parser.add_argument(f"--{side}-details", required=True, help="clock report details with the hold classes")
        parser.add_argument(f"--{side}-power", required=True, help="idle power log with the hold-buffer classes")
        parser.add_argument(f"--{side}-shares", required=True, help="cell shares output")
    parser.add_argument("--reference-name", default="1.2")
    parser.add_argument("--candidate-name", default="1.3")
    parser.add_argument("--area-share", type=float, default=0.5, help="hold-buffer area at most this share of the reference's")
    parser.add_argument("--power-share", type=float, default=0.5,
                        help="full-load power lower by at least this share of the reference's hold-buffer power")
    args = parser.parse_args()

    try:
        reference = hold_table(args.reference_details)
        candidate = hold_table(args.candidate_details)
        reference_cells, reference_hold_mw, reference_mw = power(args.reference_power)
        candidate_cells, candidate_hold_mw, candidate_mw = power(args.candidate_power)
        reference_area = cell_area(args.reference_shares)
        candidate_area = cell_area(args.candidate_shares)
    except CheckError as error:
        print(f"HOLD RECOVERY FAIL: {error}")
        return 1

    old, new = args.reference_name, args.candidate_name
    print(f"{'Hold buffers':<14} {old + ' cells':>10} {old + ' um2':>10} {new + ' cells':>10} {new + ' um2':>10}")
    for name in CLASSES:
        print(f"{name:<14} {reference[name][0]:>10} {reference[name][1]:>10.1f} {candidate[name][0]:>10} "
              f"{candidate[name][1]:>10.1f}")
    reference_hold = sum(area for _, area in reference.values())
    candidate_hold = sum(area for _, area in candidate.values())
    print(f"{'total':<14} {sum(count for count, _ in reference.values()):>10} {reference_hold:>10.1f} "
          f"{sum(count for count, _ in candidate.values()):>10} {candidate_hold:>10.1f}")
    print()

    results = []
    limit = args.area_share * reference_hold
    results.append((candidate_hold <= limit,
                    f"hold-buffer area {candidate_hold:.1f} um2, limit {limit:.1f} ({args.area_share:g} of {old}'s "
                    f"{reference_hold:.1f})"))
    results.append((candidate_area < reference_area,
                    f"standard-cell area {candidate_area:.1f} um2, below {old}'s {reference_area:.1f}"))
    limit = reference_mw - args.power_share * reference_hold_mw
    results.append((candidate_mw <= limit,
                    f"full-load standard-cell power {candidate_mw:.3f} mW, limit {limit:.3f} ({old}'s "
                    f"{reference_mw:.3f} less {args.power_share:g} of its hold buffers' {reference_hold_mw:.3f})"))
    print(f"Hold buffers at full load: {old} {reference_cells} cells {reference_hold_mw:.3f} mW, "
          f"{new} {candidate_cells} cells {candidate_hold_mw:.3f} mW")
    for passed, text in results:
        print(f"{'met' if passed else 'miss'}: {text}")
    passed = all(passed for passed, _ in results)
    print(f"HOLD RECOVERY {'PASS' if passed else 'FAIL'} hold_um2={candidate_hold:.1f} cell_um2={candidate_area:.1f} "
          f"full_mW={candidate_mw:.3f}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
