#!/usr/bin/env python3
"""Compare the outline and the signal pins of two LEF abstracts of one block.

A grade that drops into another release's slot must keep its size, origin, class and
every pin's direction, use, layers and shapes. Obstructions and supply pins may differ.
"""
import argparse
import re
import sys


class LefError(Exception):
    pass


def read_abstract(path, macro):
    """Outline and signal pins of one macro."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")
    outline = {}
    pins = {}
    inside = False
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not inside:
            if re.fullmatch(rf"MACRO\s+{re.escape(macro)}", line):
                inside = True
            continue
        if re.fullmatch(rf"END\s+{re.escape(macro)}", line):
            break
        if pin is None:
            match = re.match(r"(CLASS|FOREIGN|ORIGIN|SIZE|SYMMETRY)\s+(.*?)\s*;$", line)
            if match:
                outline[match.group(1)] = " ".join(match.group(2).split())
                continue
            match = re.fullmatch(r"PIN\s+(\S+)", line)
            if match:
                pin = match.group(1)
                pins[pin] = {"DIRECTION": None, "USE": "SIGNAL", "shapes": []}
                layer = None
            continue
        if line == f"END {pin}":
            pin = None
            continue
        match = re.match(r"(DIRECTION|USE)\s+(\S+)\s*;$", line)
        if match:
            pins[pin][match.group(1)] = match.group(2)
            continue
        match = re.match(r"LAYER\s+(\S+)\s*;$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"RECT\s+(.*?)\s*;$", line)
        if match:
            if layer is None:
                raise LefError(f"{path}:{number}: a RECT of pin {pin} has no layer")
            corners = tuple(round(float(value), 4) for value in match.group(1).split())
            pins[pin]["shapes"].append((layer, corners))
            continue
    if not inside:
        raise LefError(f"{path} has no MACRO {macro}")
    if "SIZE" not in outline:
        raise LefError(f"{path} gives no SIZE for {macro}")
    signals = {name: pin for name, pin in pins.items() if pin["USE"] not in ("POWER", "GROUND")}
    if not signals:
        raise LefError(f"{path} has no signal pins in {macro}")
    for pin in signals.values():
        pin["shapes"].sort()
    return outline, signals


def compare(reference, candidate):
    """Differences of the candidate from the reference, as lines."""
    differences = []
    reference_outline, reference_pins = reference
    candidate_outline, candidate_pins = candidate
    for key in sorted(set(reference_outline) | set(candidate_outline)):
        if reference_outline.get(key) != candidate_outline.get(key):
            differences.append(f"{key}: {reference_outline.get(key)} against {candidate_outline.get(key)}")
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        differences.append(f"pin {name} is new")
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        before, after = reference_pins[name], candidate_pins[name]
        for key in ("DIRECTION", "USE"):
            if before[key] != after[key]:
                differences.append(f"pin {name}: {key} {before[key]} against {after[key]}")
        if before["shapes"] != after["shapes"]:
            differences.append(f"pin {name}: shapes {before['shapes']} against {after['shapes']}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="abstract of the release that is replaced")
    parser.add_argument("--candidate", required=True, help="abstract of the grade")
    parser.add_argument("--macro", default="gostyn_ecc")
    parser.add_argument("--self-test", action="store_true",
                        help="also move one pin shape of the candidate and require a difference")
    args = parser.parse_args()

    try:
        reference = read_abstract(args.reference, args.macro)
        candidate = read_abstract(args.candidate, args.macro)
    except LefError as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1

    if args.self_test:
        outline, pins = candidate
        moved = dict(pins)
        name = sorted(moved)[0]
        layer, corners = moved[name]["shapes"][0]
        shifted = (layer, (corners[0] + 0.048, corners[1], corners[2] + 0.048, corners[3]))
        moved[name] = dict(moved[name], shapes=sorted([shifted] + moved[name]["shapes"][1:]))
        if not compare(reference, (outline, moved)):
            print(f"ABSTRACT SELF-TEST FAIL: a shape of pin {name} moved by one track and nothing differed")
            return 1
        print(f"self-test: a shape of pin {name} moved by one track is caught")

    differences = compare(reference, candidate)
    print(f"Outline {candidate[0]['SIZE']}, {len(candidate[1])} signal pins, "
          f"{sum(len(pin['shapes']) for pin in candidate[1].values())} pin shapes")
    for line in differences[:20]:
        print(f"differs: {line}")
    if differences:
        print(f"ABSTRACT FAIL: {len(differences)} differences from {args.reference}")
        return 1
    print(f"ABSTRACT PASS: outline and signal pins equal those of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
