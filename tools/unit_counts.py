#!/usr/bin/env python3
"""Cell counts by unit from the synthesis report of a run with the units kept as modules."""
import re
import subprocess
import sys


def read_sections(path):
    sections = {}
    name = None
    for line in open(path):
        head = re.match(r"=== (.+) ===", line)
        if head:
            name = head.group(1) if head.group(1) != "design hierarchy" else None
            if name:
                sections[name] = {}
            continue
        row = re.match(r"\s+(\d+)\s+(?:[\d.]+|-)\s+(\S+)\s*$", line)
        if name and row and row.group(2) not in ("cells", "ports", "submodules"):
            sections[name][row.group(2)] = int(row.group(1))
    return sections


def main():
    report, units = sys.argv[1], sys.argv[2:]
    sections = read_sections(report)
    modules = set(sections)
    top = next(name for name in sections if not any(name in sections[other] for other in sections))
    totals = {}

    def own_cells(module):
        return sum(count for cell, count in sections[module].items() if cell not in modules)

    def total(module):
        if module not in totals:
            totals[module] = own_cells(module) + sum(
                count * total(cell) for cell, count in sections[module].items() if cell in modules)
        return totals[module]

    rows = []
    for module in sorted(modules - {top}):
        parents = [other for other in sections if module in sections[other]]
        copies = sum(sections[parent][module] for parent in parents)
        label = module + (f" x{copies}" if copies > 1 else "")
        inside = sorted(parent for parent in parents if parent != top)
        if inside:
            label += " (in " + ", ".join(inside) + ")"
        rows.append((label, copies * total(module)))
    rows.append((f"{top}, own logic", own_cells(top)))
    rows.append(("Total", total(top)))

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "rtl"], capture_output=True, text=True).stdout.strip()
    print(f"Commit {commit}" + (", with uncommitted RTL" if changed else ""))
    width = max(len(label) for label, _ in rows)
    rule = "=" * width + "  " + "=" * 8
    print(rule)
    print("Unit".ljust(width) + "  " + "Cells".rjust(8))
    print(rule)
    for label, count in rows:
        print(label.ljust(width) + "  " + str(count).rjust(8))
    print(rule)
    missing = [unit for unit in units if not any(re.split(r"[$]", name)[0] == unit for name in modules)]
    if missing:
        print("Not kept as modules: " + ", ".join(missing))


if __name__ == "__main__":
    main()
