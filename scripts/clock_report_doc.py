#!/usr/bin/env python3
"""Write doc/clock_report.rst from the clock sessions, the cell shares and the idle power output of one run."""
import argparse
import pathlib
import re
import sys
import textwrap

CORNERS = ("ss", "tt", "ff")
CORNER_NAMES = {"ss": "SS", "tt": "TT", "ff": "FF"}
HOLD_CLASSES = (
    ("macro", "Macro inputs"),
    ("port", "Port inputs and outputs"),
    ("scan", "Scan inputs (SI)"),
    ("other", "Other logic"),
)


class MissingInput(Exception):
    pass


def read_details(path, corner, macro_pins):
    """Records of one clock session, checked for completeness."""
    if not path.exists():
        raise MissingInput(f"{path} is missing, so the {corner} clock session did not finish")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise MissingInput(f"{path} does not end with its 'end' line, so the session stopped early")
    details = {"macro": [], "gate": [], "ports": [], "hold": {}, "miss": []}
    for line in lines[:-1]:
        fields = line.split("\t")
        key, values = fields[0], fields[1:]
        if key in ("macro", "gate", "ports"):
            details[key].append(values)
        elif key == "hold":
            details["hold"][values[0]] = (int(values[1]), float(values[2]))
        elif key == "miss":
            details["miss"].append(values[0])
        elif key in ("corner", "parasitics", "sinks", "insertion", "earliest", "skew", "clock_pin", "root"):
            details[key] = values
        else:
            raise MissingInput(f"{path}: unknown record '{key}'")
    for key in ("corner", "parasitics", "sinks", "insertion", "earliest", "skew", "clock_pin", "root"):
        if key not in details:
            raise MissingInput(f"{path} has no '{key}' record")
    if details["corner"][0] != corner:
        raise MissingInput(f"{path} is for corner {details['corner'][0]}, not {corner}")
    if len(details["macro"]) != macro_pins:
        raise MissingInput(f"{path} lists {len(details['macro'])} macro clock pins, not {macro_pins}")
    if not details["gate"]:
        raise MissingInput(f"{path} lists no unit clock gate")
    if {group[0] for group in details["ports"]} != {"host", "dfi", "ring"}:
        raise MissingInput(f"{path} lacks a port group")
    if set(details["hold"]) != {name for name, _ in HOLD_CLASSES}:
        raise MissingInput(f"{path} lacks a hold-buffer class")
    return details


def read_shares(path):
    """Standard cells, hold-buffer share and SLVT share from the cell-share check's output."""
    if not path.exists():
        raise MissingInput(f"{path} is missing")
    text = path.read_text()
    cells = re.search(r"^Standard cells\s+(\d+)\s+([0-9.]+)\s*$", text, re.M)
    hold = re.search(r"^Hold buffers \(share of area\)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)%", text, re.M)
    slvt = re.search(r"^SLVT cells \(share of cells\)\s+(\d+)\s+([0-9.]+)%", text, re.M)
    if not (cells and hold and slvt):
        raise MissingInput(f"{path} lacks a figure line of the cell-share check")
    return {"cells": int(cells.group(1)), "area": float(cells.group(2)),
            "hold_cells": int(hold.group(1)), "hold_area": float(hold.group(2)), "hold_pct": float(hold.group(3)),
            "slvt_cells": int(slvt.group(1)), "slvt_pct": float(slvt.group(2))}


def read_power(log, layout):
    """Ratio, windows and split from the idle power check's output, if it is whole and newer than the layout."""
    if not log.exists():
        return None, f"the idle power check left no output ({log} is missing)"
    if layout.exists() and log.stat().st_mtime < layout.stat().st_mtime:
        return None, f"the idle power output ({log}) is older than the layout"
    text = log.read_text()
    failed = re.search(r"^IDLE POWER FAIL: (.*)$", text, re.M)
    if failed:
        return None, f"the idle power check could not run ({failed.group(1).strip()})"
    verdict = re.search(r"^IDLE POWER (PASS|FAIL) ratio_pct=([0-9.]+) limit_pct=([0-9.]+) idle_mW=([0-9.]+) "
                        r"full_mW=([0-9.]+)", text, re.M)
    windows = dict((name, (float(start), float(end), float(macros))) for name, start, end, macros in re.findall(
        r"^(idle|full)\s+([0-9.]+)\s+([0-9.]+)\s+\d+\s+[0-9.]+\s+([0-9.]+)\s*$", text, re.M))
    table = re.search(r"^Part\s+Cells\s+Idle mW\s+Idle %\s+Full mW\s*\n(.*?)\n\s*\n", text, re.M | re.S)
    if not verdict or set(windows) != {"idle", "full"} or not table:
        return None, f"the idle power output ({log}) lacks its verdict line, window table or split table"
    split = []
    for line in table.group(1).splitlines():
        row = re.match(r"^(.*?)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$", line)
        if not row:
            return None, f"cannot read the split line '{line.strip()}' in {log}"
        split.append((row.group(1).strip(), int(row.group(2)), float(row.group(3)), float(row.group(4)),
                      float(row.group(5))))
    return {"passed": verdict.group(1) == "PASS", "ratio": float(verdict.group(2)), "limit": float(verdict.group(3)),
            "idle": float(verdict.group(4)), "full": float(verdict.group(5)), "windows": windows,
            "split": split}, ""


def ps(value):
    return "none" if value in ("none", None) else f"{float(value):.1f}"


def table(title, widths, header, rows):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1",
             f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="name of the run that the figures come from")
    parser.add_argument("--power-run", help="run of the idle power figures, if another")
    parser.add_argument("--details", required=True, help="folder with ss.details, tt.details and ff.details")
    parser.add_argument("--shares", required=True, help="output of the cell-share check")
    parser.add_argument("--power-log", required=True, help="output of the idle power check")
    parser.add_argument("--layout", required=True, help="routed DEF that the figures describe")
    parser.add_argument("--spef", required=True, help="extracted parasitics that the sessions read")
    parser.add_argument("--skew-limit", type=float, default=80.0)
    parser.add_argument("--insertion-limit", type=float, default=350.0)
    parser.add_argument("--hold-limit", type=float, default=10.0)
    parser.add_argument("--slvt-limit", type=float, default=28.0)
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--macro-pins", type=int, default=38)
    parser.add_argument("--macro-clocks-early", action="store_true",
                        help="the layout clocks each SRAM one tree level early on purpose")
    parser.add_argument("--allow-missing", action="store_true",
                        help="write the document with unmeasured figures marked, in place of failing")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    power_run = args.power_run or args.run

    try:
        details = {corner: read_details(pathlib.Path(args.details) / f"{corner}.details", corner, args.macro_pins)
                   for corner in CORNERS}
        shares = read_shares(pathlib.Path(args.shares))
    except MissingInput as error:
        print(f"CLOCK REPORT DOC FAIL: {error}")
        return 1
    power, power_missing = read_power(pathlib.Path(args.power_log), pathlib.Path(args.layout))
    if power is None and not args.allow_missing:
        print(f"CLOCK REPORT DOC FAIL: {power_missing}; give --allow-missing to write it as not measured")
        return 1

    ss = details["ss"]
    run = f"``{args.run}``"
    skew = float(ss["skew"][0])
    insertion = float(ss["insertion"][0])
    out = []
    out += [".. Generated by scripts/clock_report_doc.py (make clock-report-doc RUN=NAME). Do not edit by hand.", ""]
    out += ["============", "Clock report", "============", ""]
    out += [f"This report is generated by ``scripts/clock_report_doc.py`` from run {run}. The layout is ``{pathlib.Path(args.layout).name}`` with the "
            f"extracted parasitics of ``{pathlib.Path(args.spef).name}``, read in one timing session for each "
            "corner. The platform's extraction rules hold one model, so the same parasitics serve SS, TT and FF. "
            "Arrivals count from the clock edge at the ``clk`` pin, with the SDC's timing derates taken out, so "
            "the figures describe the tree itself.", ""]

    # Summary
    rows = [
        ["Skew, flops and SRAM clock pins", f"{args.skew_limit:g} ps", f"{skew:.1f} ps",
         "met" if skew <= args.skew_limit else "missed", run],
        ["Insertion", f"{args.insertion_limit:g} ps", f"{insertion:.1f} ps",
         "met" if insertion <= args.insertion_limit else "missed", run],
        ["Hold buffers, share of standard-cell area", f"under {args.hold_limit:g}%", f"{shares['hold_pct']:.2f}%",
         "met" if shares["hold_pct"] < args.hold_limit else "missed", run],
        ["SLVT, share of cells", f"{args.slvt_limit:g}%", f"{shares['slvt_pct']:.2f}%",
         "met" if shares["slvt_pct"] <= args.slvt_limit else "missed", run],
    ]
    if power:
        rows.append(["Idle standard-cell power, share of full load", f"{args.idle_limit:g}%", f"{power['ratio']:.1f}%",
                     "met" if power["ratio"] <= args.idle_limit else "missed", f"``{power_run}``"])
    else:
        rows.append(["Idle standard-cell power, share of full load", f"{args.idle_limit:g}%", "not measured",
                     "open", "none"])
    out += ["Summary", "=======", ""]
    out += ["Skew and insertion are judged at SS, and the other corners are given beside them below.", ""]
    out += table("", [40, 14, 16, 10, 20], ["Figure", "Limit", "Measured", "Result", "Run"], rows)

    # Skew and insertion
    out += ["Skew and insertion", "==================", ""]
    out += [f"Skew is the spread of arrival over every flop clock pin and all {args.macro_pins} SRAM clock pins "
            f"together, and insertion is the latest of those arrivals. Run {run}.", ""]
    rows = []
    for corner in CORNERS:
        corner_details = details[corner]
        rows.append([CORNER_NAMES[corner], corner_details["sinks"][0],
                     f"{float(corner_details['skew'][0]):.1f}", f"{float(corner_details['insertion'][0]):.1f}",
                     f"``{corner_details['insertion'][1]}``", f"{float(corner_details['earliest'][0]):.1f}",
                     f"``{corner_details['earliest'][1]}``"])
    out += table("", [6, 8, 8, 10, 28, 10, 30],
                 ["Corner", "Sinks", "Skew ps", "Insertion ps", "Latest pin", "Earliest ps", "Earliest pin"], rows)
    if ss["miss"]:
        out += ["The clock check at SS reported:", ""]
        out += [f"* {miss}" for miss in ss["miss"]]
        out += [""]

    # Macro clock pins
    out += ["Macro clock pins", "================", ""]
    placement = ("comes one tree level early on purpose, since its wrapper's clock gate takes the clock "
                 "a level higher" if args.macro_clocks_early else "is balanced with the registers of its own wrapper")
    out += [f"Each SRAM clock pin hangs on the register tree and {placement}. The table gives the insertion at every macro clock pin at the three corners, and beside "
            "it the spread and mean of the arrival at that wrapper's registers at SS. A wrapper's registers are the "
            "flops of its own module, its input registers and its read-data register; the forward registers of the "
            "read buffer's wrappers sit one level down and are not among them. The difference is the "
            f"pin's arrival less the wrapper mean, at SS. Run {run}.", ""]
    rows = []
    by_corner = {corner: {(row[0], row[1]): row for row in details[corner]["macro"]} for corner in CORNERS}
    for row in ss["macro"]:
        name, pin, cell, arrival, count, earliest, mean, latest = row
        key = (name, pin)
        others = [ps(by_corner[corner][key][3]) if key in by_corner[corner] else "none" for corner in ("tt", "ff")]
        difference = "none" if "none" in (arrival, mean) else f"{float(arrival) - float(mean):+.1f}"
        spread = "none" if earliest == "none" else f"{ps(earliest)} to {ps(latest)}"
        rows.append([f"``{name.removesuffix('.u_array')}``", f"``{pin}``", ps(arrival), others[0], others[1],
                     count, spread, ps(mean), difference])
    out += table("Insertion at the macro clock pins (ps)", [34, 6, 7, 7, 7, 8, 14, 8, 9],
                 ["Wrapper", "Pin", "SS", "TT", "FF", "Wrapper registers", "Their arrival at SS", "Their mean",
                  "Pin less mean"], rows)

    # Unit clock gates
    clock_x, clock_y = (float(value) for value in ss["clock_pin"])
    out += ["Unit clock gates", "================", ""]
    out += [f"One gate for each unit sits in a cluster beside the root. The ``clk`` pin is at "
            f"({clock_x:.1f}, {clock_y:.1f}) um. Depth counts the clock cells between the pin and the gate. "
            "Each gate's count covers every flop and macro clock pin below it, through the inferred and wrapper "
            "gates that it feeds, which the last column counts. The root row is what the pin clocks without "
            f"passing a unit gate. Run {run}.", ""]
    rows = []
    gate_arrivals = {corner: {row[0]: row[5] for row in details[corner]["gate"]} for corner in CORNERS}
    for name, cell, x, y, depth, arrival, flops, macros, gates in ss["gate"]:
        distance = abs(float(x) - clock_x) + abs(float(y) - clock_y)
        rows.append([f"``{name.removesuffix('.u_icg')}``", f"({float(x):.1f}, {float(y):.1f})", f"{distance:.1f}",
                     depth, "/".join(ps(gate_arrivals[corner].get(name)) for corner in CORNERS), flops, macros,
                     gates])
    root_flops, root_macros, root_gates = ss["root"]
    rows.append(["root (no unit gate)", "", "", "", "", root_flops, root_macros, root_gates])
    total_flops = sum(int(row[5]) for row in rows)
    total_macros = sum(int(row[6]) for row in rows)
    rows.append(["Total", "", "", "", "", str(total_flops), str(total_macros), ""])
    out += table("Unit clock gates", [22, 16, 10, 7, 18, 9, 9, 9],
                 ["Gate", "Place (um)", "From pin (um)", "Depth", "Arrival SS/TT/FF (ps)", "Flops", "Macro pins",
                  "Gates below"], rows)
    sinks = int(ss["sinks"][1]), int(ss["sinks"][2])
    if (total_flops, total_macros) != sinks:
        out += [f"Note that the gates account for {total_flops} flops and {total_macros} macro pins, while the "
                f"clock reaches {sinks[0]} flops and {sinks[1]} macro pins.", ""]

    # Port registers
    out += ["Port registers", "==============", ""]
    out += ["Port budgets count from the mean clock arrival at the block's registers, the same mean that the "
            "constraints take. The table gives that mean at each corner and how far the first and last registers "
            f"on each interface's port paths lie from it (earliest and latest). Run {run}.", ""]
    ports = {corner: {row[0]: row for row in details[corner]["ports"]} for corner in CORNERS}
    rows = []
    for group, label in (("host", "``host_*``"), ("dfi", "``dfi_*``"), ("ring", "``ring_in_*``, ``ring_out_*``")):
        row = [label, f"``{ports['ss'][group][1]}``", ports["ss"][group][2]]
        for corner in CORNERS:
            _, _, count, mean, earliest, latest = ports[corner][group]
            spread = "none" if earliest == "none" else f"{float(earliest):+.1f} / {float(latest):+.1f}"
            row += [f"{float(mean):.1f}", spread]
        rows.append(row)
    out += table("Port registers about the mean arrival (ps)", [20, 9, 9, 8, 12, 8, 12, 8, 12],
                 ["Ports", "Clock", "Registers", "SS mean", "SS spread", "TT mean", "TT spread", "FF mean",
                  "FF spread"], rows)

    # Hold buffers
    out += ["Hold buffers", "============", ""]
    out += [f"Hold buffers take {shares['hold_pct']:.2f}% of the standard-cell area ({shares['hold_cells']} cells, "
            f"{shares['hold_area']:.1f} of {shares['area']:.1f} um\\ :sup:`2`), against a limit of under "
            f"{args.hold_limit:g}%. Each buffer is counted by the end of its chain: a macro input, a port, a scan "
            f"input of a flop, or other logic. Run {run}.", ""]
    hold = ss["hold"]
    counted = sum(count for count, _ in hold.values())
    rows = [[label, str(hold[name][0]), f"{hold[name][1]:.1f}",
             f"{100.0 * hold[name][1] / shares['area']:.2f}%"] for name, label in HOLD_CLASSES]
    rows.append(["Total", str(counted), f"{sum(area for _, area in hold.values()):.1f}",
                 f"{100.0 * sum(area for _, area in hold.values()) / shares['area']:.2f}%"])
    out += table("Hold buffers by where they sit", [40, 14, 16, 20],
                 ["Chain ends at", "Buffers", "Area um\\ :sup:`2`", "Share of cell area"], rows)
    if counted != shares["hold_cells"]:
        out += [f"Note that the session found {counted} hold buffers and the cell-share check "
                f"{shares['hold_cells']}.", ""]

    # SLVT
    out += ["Threshold voltage", "=================", ""]
    out += [f"{shares['slvt_cells']} of {shares['cells']} standard cells are SLVT, {shares['slvt_pct']:.2f}%, "
            f"against a limit of {args.slvt_limit:g}%. Run {run}.", ""]

    # Idle power
    out += ["Idle power", "==========", ""]
    if power:
        idle_window, full_window = power["windows"]["idle"], power["windows"]["full"]
        out += [f"Idle standard-cell power is {power['ratio']:.1f}% of full load, {power['idle']:.3f} mW against "
                f"{power['full']:.3f} mW, and the limit is {args.idle_limit:g}%. Both windows come from one "
                f"gate-level workload run at TT, idle from {idle_window[0]:.0f} to {idle_window[1]:.0f} ns with no "
                f"traffic and the ring running, and full load from {full_window[0]:.0f} to {full_window[1]:.0f} ns "
                "at one line a cycle each way. The macros are left out of the ratio. Their power in the two windows, "
                f"{idle_window[2]:.3f} and {full_window[2]:.3f} mW, rests on a typical-only placeholder model and is "
                f"an estimate. Run ``{power_run}``.", ""]
        rows = [[label, str(cells), f"{idle:.3f}", f"{share:.1f}%", f"{full:.3f}"]
                for label, cells, idle, share, full in power["split"]]
        out += table("Standard-cell power by part (mW)", [40, 12, 16, 14, 18],
                     ["Part", "Cells", "Idle", "Share of idle", "Full load"], rows)
    else:
        out += [f"**Not measured.** The idle-to-full-load ratio is missing from this report because {power_missing}. "
                f"The limit is {args.idle_limit:g}% and stays open until the idle power check has run on this "
                "layout.", ""]

    lines = []
    for line in out:
        if line.startswith("* "):
            lines += textwrap.wrap(line, 96, subsequent_indent="  ", break_on_hyphens=False)
        elif line and not line.startswith((" ", "..", "=")):
            lines += textwrap.wrap(line, 96, break_on_hyphens=False)
        else:
            lines.append(line)
    pathlib.Path(args.output).write_text("\n".join(lines).rstrip() + "\n")
    print(f"wrote {args.output} from run {args.run}")
    if power is None:
        print(f"CLOCK REPORT DOC: idle power not measured ({power_missing})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
