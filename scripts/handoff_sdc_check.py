#!/usr/bin/env python3
"""Time each hand-off SDC against the block's own SDC of its mode, on the routed netlist and parasitics."""
import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys

TIME_LIMIT_S = 1800
FIGURES = ("worst_{role}_slack", "constrained_endpoints", "path_exceptions", "other_exceptions")
PATH_EXCEPTION = re.compile(r"^\s*set_(false_path|max_delay|min_delay|multicycle_path)\b")

# Setup at the slow corner and hold at the fast one, one session each
ROLES = (("setup", "SS"), ("hold", "FF"))


def run_session(args, sdc, role, corner, folder):
    """Figures, endpoint slacks and applied exceptions of one SDC in one session."""
    folder.mkdir(parents=True, exist_ok=True)
    endpoints = folder / "endpoints.txt"
    exceptions = folder / "exceptions.txt"
    for path in (endpoints, exceptions):
        path.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "CHECK_ROLE": role, "CHECK_THREADS": str(max(1, args.threads // 2)), "CHECK_LEFS": " ".join(args.lefs),
        "CHECK_LIBS": getattr(args, f"libs_{corner.lower()}"), "CHECK_NETLIST": args.netlist, "CHECK_TOP": args.top,
        "CHECK_SPEF": args.spef, "CHECK_SDC": str(sdc), "CHECK_ENDPOINTS": str(endpoints),
        "CHECK_EXCEPTIONS": str(exceptions)})
    command = shlex.split(args.tcl_command) + [args.tcl]
    log = folder / "session.log"
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIME_LIMIT_S)
        log.write_text(result.stdout)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(str(error))
        return None, f"the session did not finish ({error})"
    figures = {}
    for name, value in re.findall(r"^HANDOFF SDC FIGURE (\S+) (\S+)", result.stdout, re.M):
        figures[name] = float(value)
    missing = [name.format(role=role) for name in FIGURES if name.format(role=role) not in figures]
    if result.returncode != 0 or missing:
        reason = re.search(r"^HANDOFF SDC SESSION FAIL: .*$", result.stdout, re.M)
        detail = reason.group(0) if reason else f"no line for {', '.join(missing)}"
        return None, f"exit {result.returncode}, {detail} (see {log})"
    if not endpoints.exists() or not exceptions.exists():
        return None, f"the session wrote no endpoint or exception list (see {log})"
    figures["endpoints"] = dict(line.rsplit(" ", 1) for line in endpoints.read_text().splitlines() if line)
    figures["exceptions"] = [line for line in exceptions.read_text().splitlines() if line]
    return figures, ""


def compare(block, handoff, role, tolerance):
    """Rows of (figure, block, hand-off, passed) and notes on what differs."""
    rows = []
    notes = []
    worst = f"worst_{role}_slack"
    rows.append((f"worst {role} slack (ps)", f"{block[worst]:.2f}", f"{handoff[worst]:.2f}",
                 abs(block[worst] - handoff[worst]) <= tolerance))
    for name in ("constrained_endpoints", "path_exceptions", "other_exceptions"):
        rows.append((name.replace("_", " "), f"{block[name]:.0f}", f"{handoff[name]:.0f}", block[name] == handoff[name]))

    block_names = set(block["endpoints"])
    handoff_names = set(handoff["endpoints"])
    same_endpoints = block_names == handoff_names
    rows.append(("constrained endpoint names", "", "same" if same_endpoints else "differ", same_endpoints))
    if not same_endpoints:
        only = sorted(block_names - handoff_names)[:3] + sorted(handoff_names - block_names)[:3]
        notes.append(f"{len(block_names ^ handoff_names)} endpoints are timed by one SDC only, for example "
                     f"{', '.join(only)}")
    differences = sorted(((abs(float(block["endpoints"][name]) - float(handoff["endpoints"][name])), name)
                          for name in block_names & handoff_names), reverse=True)
    over = [item for item in differences if item[0] > tolerance]
    largest = f"largest {differences[0][0]:.2f} ps at {differences[0][1]}" if differences else "none compared"
    notes.append(f"{len(over)} common endpoints differ by more than {tolerance:g} ps in {role} slack ({largest})")

    missing = sorted(set(block["exceptions"]) - set(handoff["exceptions"]))
    extra = sorted(set(handoff["exceptions"]) - set(block["exceptions"]))
    same_exceptions = not missing and not extra
    rows.append(("exceptions as applied", "", "same" if same_exceptions else "differ", same_exceptions))
    notes += [f"missing from the hand-off SDC: {line}" for line in missing]
    notes += [f"only in the hand-off SDC: {line}" for line in extra]
    return rows, notes


def drop_exception(source, target, index):
    """A copy of an SDC with its index-th path exception command removed; returns the removed text."""
    lines = source.read_text().splitlines()
    commands = []
    line_number = 0
    while line_number < len(lines):
        start = line_number
        while lines[line_number].endswith("\\") and line_number + 1 < len(lines):
            line_number += 1
        commands.append((start, line_number))
        line_number += 1
    exceptions = [(start, end) for start, end in commands if PATH_EXCEPTION.match(lines[start])]
    if index >= len(exceptions):
        raise ValueError(f"{source} has {len(exceptions)} path exceptions, so there is no number {index}")
    start, end = exceptions[index]
    removed = " ".join(line.rstrip("\\").strip() for line in lines[start:end + 1])
    target.write_text("\n".join(lines[:start] + lines[end + 1:]) + "\n")
    return removed


def check(args, modes, handoff_sdcs):
    """What differs or could not run, empty when every mode and role agree; prints the table."""
    build = pathlib.Path(args.build)
    failures = []
    print(f"{'Mode':<6} {'Role':<6} {'Figure':<28} {'Block SDC':>12} {'Hand-off SDC':>13}  Result")
    for mode in modes:
        block_sdc = pathlib.Path(args.block_sdc_dir) / f"{mode}.sdc"
        for role, corner in ROLES:
            # The two sessions of a row run side by side, each on half the threads.
            sessions = {}
            sdcs = {"block": block_sdc, "handoff": pathlib.Path(handoff_sdcs[mode])}
            with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
                futures = {source: pool.submit(run_session, args, sdc, role, corner, build / mode / role / source)
                           for source, sdc in sdcs.items() if sdc.exists()}
            for source, sdc in sdcs.items():
                sessions[source], reason = futures[source].result() if source in futures else (None, f"{sdc} is missing")
                if sessions[source] is None:
                    failures.append(f"{mode} {role} with the {source} SDC: {reason}")
            if None in sessions.values():
                print(f"{mode:<6} {role:<6} {'session':<28} {'':>12} {'':>13}  FAIL")
                continue
            rows, notes = compare(sessions["block"], sessions["handoff"], role, args.tolerance_ps)
            for figure, block_value, handoff_value, same in rows:
                print(f"{mode:<6} {role:<6} {figure:<28} {block_value:>12} {handoff_value:>13}  "
                      f"{'PASS' if same else 'FAIL'}")
                if not same:
                    failures.append(f"{mode} {role}: {figure} differs")
            for note in notes:
                print(f"  {mode} {role} at {corner}: {note}")
    for failure in failures:
        print(f"fail: {failure}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--block-sdc-dir", default="constraints", help="folder of the block's MODE.sdc files")
    parser.add_argument("--handoff-sdc", nargs="+", required=True, metavar="MODE=FILE")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="gostyn_ecc")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs-ss", required=True, help="slow-corner Liberty, space-separated")
    parser.add_argument("--libs-ff", required=True, help="fast-corner Liberty, space-separated")
    parser.add_argument("--tcl-command", required=True, help="timer command line that runs the Tcl script")
    parser.add_argument("--tcl", default=str(pathlib.Path(__file__).resolve().parent / "handoff_sdc_check.tcl"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    parser.add_argument("--build", default="build/handoff/sdc_check")
    parser.add_argument("--self-test", type=int, metavar="INDEX",
                        help="remove this path exception from the first mode's hand-off SDC and expect a failure")
    args = parser.parse_args()

    handoff_sdcs = {}
    for item in args.handoff_sdc:
        mode, _, path = item.partition("=")
        handoff_sdcs[mode] = pathlib.Path(path)
    unknown = [mode for mode in args.modes if mode not in handoff_sdcs]
    if unknown:
        print(f"HANDOFF SDC CHECK FAIL: no hand-off SDC given for {', '.join(unknown)}")
        return 1

    if args.self_test is None:
        failures = check(args, args.modes, handoff_sdcs)
        print(f"HANDOFF SDC CHECK {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0

    # Self-test: the same check on a copy with one exception fewer must fail
    mode = args.modes[0]
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    damaged = build / f"{mode}_without_exception_{args.self_test}.sdc"
    try:
        removed = drop_exception(handoff_sdcs[mode], damaged, args.self_test)
    except (OSError, ValueError) as error:
        print(f"SELF-TEST FAIL: {error}")
        return 1
    print(f"self-test: {damaged} lacks '{removed}'")
    # Only a failure on the exceptions counts, with every session run to its end.
    failures = check(args, [mode], {mode: damaged})
    if not failures:
        print("SELF-TEST FAIL: the check passed an SDC with one exception removed")
        return 1
    if any(" SDC: " in failure for failure in failures) or not any("exceptions" in failure for failure in failures):
        print("SELF-TEST FAIL: the check failed, but not on the removed exception")
        return 1
    print("SELF-TEST PASS: the check failed on an SDC with one exception removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
