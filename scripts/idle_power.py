#!/usr/bin/env python3
"""Idle standard-cell power as a share of full load, from two windows of one gate-level workload run."""
import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

TIME_LIMIT_S = 7200

WINDOW_MODULE = """`timescale 1ns/1ps
module power_window;
  real from_ns;
  real to_ns;
  string file_name;

  initial begin
    if (!$value$plusargs("saif_file=%s", file_name) || !$value$plusargs("saif_from_ns=%f", from_ns)
        || !$value$plusargs("saif_to_ns=%f", to_ns)) begin
      $display("POWER WINDOW FAIL: no window given");
      $finish;
    end
    #(from_ns);
    $dumpfile(file_name);
    $dumpvars(0, {scope});
    #(to_ns - from_ns);
    $display("POWER WINDOW DONE %0t", $time);
    $finish;
  end
endmodule

bind {bench_top} power_window u_power_window ();
"""


def figure_value(text, name):
    """A window edge: a number, or a FIGURE that the workload run printed."""
    try:
        return float(name)
    except ValueError:
        pass
    found = re.findall(rf"^FIGURE {re.escape(name)} ([-0-9.eE+]+)\s*$", text, re.M)
    if not found:
        raise ValueError(f"the workload log has no FIGURE {name}")
    return float(found[-1])


def keep_instance(text, top):
    """The SAIF reader takes one top instance, and Verilator also writes the bench's packages."""
    lines = text.split("\n")
    kept = []
    keeping = True
    for line in lines:
        header = re.match(r"^ \(INSTANCE (\S+)", line)
        if header:
            keeping = header.group(1) == top
        elif line == ")":
            keeping = True
        if keeping:
            kept.append(line)
    result = "\n".join(kept)
    if result.count("(") != result.count(")") or f" (INSTANCE {top}" not in result:
        raise ValueError(f"cannot cut the SAIF down to {top}")
    return result


def trim_saif(path, start_ns, top):
    """Verilator's SAIF counts DURATION and T0 from time zero, while toggles and T1 start at
    $dumpvars. Both are cut back to the window here, or every rate would be diluted."""
    text = keep_instance(path.read_text(), top)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not timescale or not duration:
        raise ValueError(f"{path} has no TIMESCALE or DURATION")
    unit_ns = int(timescale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[timescale.group(2)]
    offset = round(start_ns / unit_ns)
    window = int(duration.group(1)) - offset
    if window <= 0:
        raise ValueError(f"{path} ends before its window starts")

    def state(match):
        high, floating, unknown = (int(match.group(name)) for name in ("high", "floating", "unknown"))
        return f"(T0 {max(window - high - floating - unknown, 0)}) (T1 {high}) (TZ {floating}) (TX {unknown})"

    text = text[:duration.start()] + f"(DURATION {window})" + text[duration.end():]
    text = re.sub(r"\(T0 \d+\) \(T1 (?P<high>\d+)\) \(TZ (?P<floating>\d+)\) \(TX (?P<unknown>\d+)\)", state, text)
    path.write_text(text)


def run(command, log, cwd=None, env=None):
    try:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIME_LIMIT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(str(error))
        return None
    log.write_text(result.stdout)
    return result


def standard_cell_mw(path):
    """Total less macros and pads, in mW, from a power report in JSON."""
    report = json.loads(path.read_text())
    groups = {key.lower(): value for key, value in report.items() if isinstance(value, dict)}

    def total(group):
        entry = groups.get(group, {})
        if "total" in entry:
            return float(entry["total"])
        return sum(float(entry.get(part, 0.0)) for part in ("internal", "switching", "leakage"))

    if "total" not in groups:
        raise ValueError(f"no total in {path}")
    return 1e3 * (total("total") - total("macro") - total("pad")), 1e3 * total("macro")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final gate netlist")
    parser.add_argument("--bench", nargs="+", required=True, help="bench sources in compile order")
    parser.add_argument("--bench-top", default="gostyn_ecc_tb")
    parser.add_argument("--dut", default="dut", help="instance name of the design in the bench")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=0.888")
    parser.add_argument("--liberty-models", nargs="+", required=True, help="Liberty for the cell models")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--figures-log", help="workload log with the FIGURE lines of the windows")
    parser.add_argument("--idle", nargs=2, default=["idle_start_ns", "idle_end_ns"], metavar=("FROM", "TO"))
    parser.add_argument("--full", nargs=2, default=["load_start_ns", "load_end_ns"], metavar=("FROM", "TO"))
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--power-command", required=True, help="OpenROAD command line that runs the Tcl script")
    parser.add_argument("--power-tcl", default=str(pathlib.Path(__file__).resolve().parent / "idle_power.tcl"))
    parser.add_argument("--build", default="build/ownchecks/idle_power")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    def fail(message):
        print(f"IDLE POWER FAIL: {message}")
        return 1

    # Windows
    text = pathlib.Path(args.figures_log).read_text() if args.figures_log else ""
    try:
        windows = {"idle": tuple(figure_value(text, edge) for edge in args.idle),
                   "full": tuple(figure_value(text, edge) for edge in args.full)}
    except (OSError, ValueError) as error:
        return fail(str(error))
    for name, (start, end) in windows.items():
        if end <= start:
            return fail(f"the {name} window is empty ({start} to {end} ns)")

    # Gate-level bench with SAIF windows
    try:
        netlist = cell_models.read_netlist(args.netlist)
        used = {instance.cell for instance in netlist.instances}
        cells = cell_models.read_liberty(args.liberty_models, used)
    except (OSError, ValueError) as error:
        return fail(str(error))
    modelled = set()
    for model in args.models:
        modelled |= set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(model).read_text(), re.M))
    models = []
    for name in sorted(used - modelled):
        if name in cells:
            models.append(cell_models.write_cell_model(cells[name]))
        elif not any(instance.pins for instance in netlist.instances if instance.cell == name):
            models.append(cell_models.write_empty_model(name))
        else:
            return fail(f"cell {name} has no Liberty view and no model")
    (build / "cells.v").write_text("\n".join(models))
    scope = f"{args.bench_top}.{args.dut}"
    (build / "power_window.sv").write_text(WINDOW_MODULE.replace("{scope}", scope)
                                           .replace("{bench_top}", args.bench_top))

    binary = build / "obj" / args.bench_top
    sources = [str(pathlib.Path(path).resolve()) for path in args.bench + args.models + [args.netlist]]
    sources += [str(build / "cells.v"), str(build / "power_window.sv")]
    compile_command = [args.verilator, "--binary", "--timing", "--trace-saif", "--trace-underscore",
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
                       "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads),
                       "--top-module", args.bench_top, "-Mdir", str(binary.parent), "-o", args.bench_top] + sources
    compiled = run(compile_command, build / "compile.log")
    if compiled is None or compiled.returncode != 0 or not binary.exists():
        return fail(f"the gate-level bench did not build (see {build / 'compile.log'})")

    saif_files = {}
    for name, (start, end) in windows.items():
        saif = build / f"{name}.saif"
        saif.unlink(missing_ok=True)
        command = [str(binary)] + shlex.split(args.plusargs) + [
            "+verilator+rand+reset+0", f"+saif_file={saif}", f"+saif_from_ns={start}", f"+saif_to_ns={end}"]
        result = run(command, build / f"{name}_sim.log", cwd=os.getcwd())
        if result is None or "POWER WINDOW DONE" not in result.stdout or not saif.exists():
            return fail(f"the {name} window did not run to its end (see {build / (name + '_sim.log')})")
        if re.search(r"BENCH FAIL|%Error|Assertion failed", result.stdout):
            return fail(f"the bench failed on the netlist before the {name} window ended "
                        f"(see {build / (name + '_sim.log')})")
        try:
            trim_saif(saif, start, args.bench_top)
        except (OSError, ValueError) as error:
            return fail(str(error))
        saif_files[name] = saif

    # Power in one session, same netlist and parasitics for both windows
    environment = dict(os.environ)
    environment["POWER_WINDOWS"] = " ".join(f"{name} {path}" for name, path in saif_files.items())
    environment["POWER_SCOPE"] = scope.replace(".", "/")
    environment["POWER_OUT"] = str(build)
    environment["POWER_THREADS"] = str(args.threads)
    for name in saif_files:
        (build / f"{name}.json").unlink(missing_ok=True)
    command = shlex.split(args.power_command) + [args.power_tcl]
    result = run(command, build / "power.log", env=environment)
    if result is None or result.returncode != 0:
        return fail(f"power analysis failed (see {build / 'power.log'})")

    figures = {}
    try:
        for name in saif_files:
            figures[name] = standard_cell_mw(build / f"{name}.json")
    except (OSError, ValueError, KeyError) as error:
        return fail(f"cannot read the power report: {error}")

    idle, full = figures["idle"][0], figures["full"][0]
    if full <= 0:
        return fail("full-load power is zero")
    share = 100.0 * idle / full
    print(f"{'Window':<8} {'From ns':>10} {'To ns':>10} {'Cells mW':>10} {'Macros mW':>10}")
    for name in ("idle", "full"):
        start, end = windows[name]
        print(f"{name:<8} {start:>10.1f} {end:>10.1f} {figures[name][0]:>10.3f} {figures[name][1]:>10.3f}")
    passed = share <= args.limit_pct
    print(f"Idle share of full-load standard-cell power: {share:.1f}% (limit {args.limit_pct:g}%)")
    print(f"IDLE POWER {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
