#!/usr/bin/env python3
"""Idle standard-cell power as a share of full load, from two windows of one gate-level workload run.

The simulator command comes from the make fragment, with {files}, {top}, {saif}, {scope},
{from_ps}, {threads} and {cache} in it. It must write the activity of {scope} from {from_ps}
to the end of the run as SAIF, and the bench is ended at the window's end from here.
"""
import argparse
import collections
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

TIME_LIMIT_S = 7200
MIN_ANNOTATED_PCT = 99.0
REPORT_TOLERANCE = 0.01
HOLD_PATTERN = r"hold[0-9]+"

WINDOW_MODULE = """`timescale 1ns/1ps
module power_window;
  real to_ns;

  initial begin
    if (!$value$plusargs("power_to_ns=%f", to_ns)) begin
      $display("POWER WINDOW FAIL: no window given");
      $finish;
    end
    #(to_ns);
    $display("POWER WINDOW DONE %0t", $time);
    $finish;
  end
endmodule

bind {bench_top} power_window u_power_window ();
"""

PARTS = (
    ("leakage", "leakage, every cell"),
    ("root_tree", "root clock tree above the gates"),
    ("root_gates", "clock gates on the root clock"),
    ("root_registers", "registers on the root clock"),
    ("ring", "ring domain (ring_clk)"),
    ("rest", "rest (gated branches, logic)"),
)


class CheckError(Exception):
    pass


def figure_value(text, name):
    """A window edge: a number, or a FIGURE that the workload run printed."""
    try:
        return float(name)
    except ValueError:
        pass
    found = re.findall(rf"^FIGURE {re.escape(name)} ([-0-9.eE+]+)\s*$", text, re.M)
    if not found:
        raise CheckError(f"the workload log has no FIGURE {name}")
    return float(found[-1])


def keep_instance(text, top):
    """The SAIF reader takes one top instance, so any other at the top level is dropped."""
    kept = []
    depth = 0
    position = 0
    dropping_from = None
    found = False
    for match in re.finditer(r"(?<!\\)[()]", text):
        if match.group() == "(":
            depth += 1
            header = depth == 2 and re.match(r"\(INSTANCE\s+(\S+)", text[match.start():match.start() + 400])
            if header:
                if header.group(1) == top:
                    found = True
                else:
                    dropping_from = match.start()
        else:
            if depth == 2 and dropping_from is not None:
                kept.append(text[position:dropping_from])
                position = match.end()
                dropping_from = None
            depth -= 1
            if depth < 0:
                break
    if depth != 0 or not found:
        raise CheckError(f"cannot cut the SAIF down to {top}")
    kept.append(text[position:])
    return "".join(kept)


def prepare_activity(path, start_ns, end_ns, top, rename_keep=None):
    """Check that one window's SAIF covers exactly the window, and return how many entries it has."""
    if not path.is_file():
        raise CheckError(f"the simulator wrote no activity file {path}")
    text = keep_instance(path.read_text(), top)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not timescale or not duration:
        raise CheckError(f"{path} has no TIMESCALE or DURATION")
    unit_ns = int(timescale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[timescale.group(2)]
    covered_ns = int(duration.group(1)) * unit_ns
    if abs(covered_ns - (end_ns - start_ns)) > max(unit_ns, 1e-3):
        raise CheckError(f"{path} covers {covered_ns:g} ns, but the window is {end_ns - start_ns:g} ns")
    entries = len(re.findall(r"\(T0 \d+\)", text))
    if entries == 0:
        raise CheckError(f"{path} holds no activity")
    unknown = len(re.findall(r"\(TX [1-9]\d*\)", text))
    if unknown:
        raise CheckError(f"{unknown} of {entries} entries in {path} are unknown for part of the window")

    # The simulator escapes '$' and '.' in names, and the SAIF reader keeps such a backslash as part
    # of the name, so every pin of those instances would go unannotated. Escaped brackets are kept.
    text = re.sub(r"\\([^\[\]/()\s\\])", r"\1", text)

    # For the self-test every cell instance is renamed, so that almost no pin is annotated
    # and the annotation floor must fail.
    if rename_keep is not None:
        text = re.sub(r"\(INSTANCE\s+(\S+)",
                      lambda match: match.group(0) if match.group(1) in rename_keep
                      else f"(INSTANCE {match.group(1)}_renamed", text)
    path.write_text(text)
    return entries


def run(command, log, cwd=None, env=None):
    try:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIME_LIMIT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(str(error))
        return None
    log.write_text(result.stdout)
    return result


def report_mw(path):
    """Standard-cell and macro totals in mW from a power report in JSON."""
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    groups = {key.lower(): value for key, value in report.items() if isinstance(value, dict)}
    if "total" not in groups or "total" not in groups["total"]:
        raise CheckError(f"no total in {path}")

    def total(group):
        return float(groups.get(group, {}).get("total", 0.0))

    return 1e3 * (total("total") - total("macro") - total("pad")), 1e3 * total("macro")


def read_instance_power(path):
    """Instance name to (cell, internal, switching, leakage) in mW."""
    rows = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if len(fields) != 5:
                raise ValueError
            rows[fields[0]] = (fields[1],) + tuple(1e3 * float(value) for value in fields[2:5])
        except ValueError:
            raise CheckError(f"cannot read line {number} of {path}: {line[:80]}")
    if not rows:
        raise CheckError(f"{path} lists no instances")
    return rows


# Clock structure

def stem(name):
    return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", name))


class Structure:
    """Who drives and who loads each net, with the clock pin of every gate and register."""

    def __init__(self, netlist, cells):
        self.parent = {}
        for left, right in netlist.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = collections.defaultdict(list)
        self.outputs = {}
        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            outputs = []
            for pin, bits in instance.pins.items():
                direction = cell.pins.get(pin, {}).get("direction")
                for bit in bits:
                    if direction == "input":
                        self.loads[self.find(bit)].append((instance, pin))
                    elif direction == "output":
                        outputs.append(self.find(bit))
            self.outputs[instance.name] = outputs
        self.roles = {name: self.role(cell) for name, cell in cells.items()}

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    @staticmethod
    def role(cell):
        if cell.clock_gating:
            clock = [pin for pin, attrs in cell.pins.items() if attrs.get("clock_gate_clock_pin") == "true"]
            return ("gate", set(clock))
        if cell.storage:
            clocks = set()
            for storage in cell.storage:
                for key in ("clocked_on", "enable"):
                    if key in storage:
                        clocks |= cell_models.variables(cell_models.parse_function(storage[key]))
            return ("register", clocks)
        if cell_models.single_input_sense(cell):
            return ("buffer", set(cell.inputs()))
        return ("logic", set())

    def clock_loads(self, net):
        """Gates, registers and buffers reached from net through buffers and inverters alone."""
        found = {"buffer": set(), "gate": set(), "register": set()}
        queue = [self.find(net)]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                kind, clock_pins = self.roles[instance.cell]
                if pin not in clock_pins:
                    continue
                found[kind].add(instance.name)
                if kind == "buffer":
                    queue += self.outputs[instance.name]
        return found

    def clock_network(self, net):
        """Every clock cell and register below net, through gates as well."""
        cells = set()
        registers = set()
        queue = [self.find(net)]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            found = self.clock_loads(current)
            cells |= found["buffer"] | found["gate"]
            registers |= found["register"]
            for gate in found["gate"]:
                queue += self.outputs[gate]
        return cells, registers

    def logic_cone(self, starts):
        """Combinational cells that the given instances drive, up to the next register or gate."""
        cone = set()
        queue = [net for name in starts for net in self.outputs.get(name, [])]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, _ in self.loads.get(current, []):
                if self.roles[instance.cell][0] in ("gate", "register") or instance.name in cone:
                    continue
                cone.add(instance.name)
                queue += self.outputs[instance.name]
        return cone


def split_parts(structure, root_clock, ring_clock):
    """Instance name to its part of the split, and the loads of the root clock with their members.

    A load is a register, or a gate with every clock cell and register below it. Gates are
    grouped by the registers that they clock, which tells more than the names that synthesis
    gives them, and unit gates keep their own names."""
    root = structure.clock_loads(root_clock)
    if not any(root.values()):
        raise CheckError(f"nothing in the netlist is clocked from {root_clock}")
    ring_cells, ring_registers = structure.clock_network(ring_clock)
    if not ring_registers:
        raise CheckError(f"no register in the netlist is clocked from {ring_clock}")

    parts = {}
    for name in structure.logic_cone(ring_registers) | ring_cells | ring_registers:
        parts[name] = "ring"
    for kind, part in (("buffer", "root_tree"), ("gate", "root_gates"), ("register", "root_registers")):
        for name in root[kind]:
            parts[name] = part

    loads = collections.defaultdict(lambda: {"gates": 0, "registers": 0, "members": set()})
    for register in root["register"]:
        load = loads[stem(register)]
        load["registers"] += 1
        load["members"].add(register)
    for gate in root["gate"]:
        below, registers = set(), set()
        for net in structure.outputs[gate]:
            cells, found = structure.clock_network(net)
            below |= cells
            registers |= found
        common = collections.Counter(stem(name) for name in registers).most_common(1)
        if "." in gate or not common:
            key = stem(gate)
        else:
            key = f"gates of {common[0][0]}"
        load = loads[key]
        load["gates"] += 1
        load["registers"] += len(registers)
        load["members"] |= below | registers | {gate}
    return parts, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="gate netlist of the layout")
    parser.add_argument("--bench", nargs="+", required=True, help="bench sources in compile order")
    parser.add_argument("--bench-top", default="gostyn_ecc_tb")
    parser.add_argument("--dut", default="dut", help="instance name of the design in the bench")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=0.888")
    parser.add_argument("--liberty-models", nargs="+", required=True, help="Liberty for the cell models")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--figures-log", help="workload log with the FIGURE lines of the windows")
    parser.add_argument("--idle", nargs=2, default=["idle_start_ns", "idle_end_ns"], metavar=("FROM", "TO"))
    parser.add_argument("--full", nargs=2, default=["load_start_ns", "load_end_ns"], metavar=("FROM", "TO"))
    parser.add_argument("--root-clock", default="clk")
    parser.add_argument("--ring-clock", default="ring_clk")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--sim", required=True, help="simulator command, see above")
    parser.add_argument("--power-command", required=True, help="OpenROAD command line that runs the Tcl script")
    parser.add_argument("--power-tcl", default=str(pathlib.Path(__file__).resolve().parent / "idle_power.tcl"))
    parser.add_argument("--build", default="build/ownchecks/idle_power")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--hold-lists", nargs="+", default=[], metavar="FILE",
                        help="instance names of one hold-buffer class a file, named after the class")
    parser.add_argument("--self-test-rename-instances", action="store_true",
                        help="rename every cell instance in the SAIF, so that the annotation floor must fail")
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        return check(args, build)
    except CheckError as error:
        print(f"IDLE POWER FAIL: {error}")
        return 1


def check(args, build):
    # Windows
    try:
        text = pathlib.Path(args.figures_log).read_text() if args.figures_log else ""
    except OSError as error:
        raise CheckError(f"cannot read the workload log: {error}")
    edges = {"idle": args.idle, "full": args.full}
    windows = {name: tuple(figure_value(text, edge) for edge in pair) for name, pair in edges.items()}
    for name, (start, end) in windows.items():
        if end <= start:
            raise CheckError(f"the {name} window is empty ({start:g} to {end:g} ns)")

    # Cell models for the netlist
    try:
        netlist = cell_models.read_netlist(args.netlist)
        used = {instance.cell for instance in netlist.instances}
        cells = cell_models.read_liberty(args.liberty_models, used)
    except (OSError, ValueError) as error:
        raise CheckError(str(error))
    macros = set()
    for model in args.models:
        macros |= set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(model).read_text(), re.M))
    models = []
    for name in sorted(used - macros):
        if name in cells:
            models.append(cell_models.write_cell_model(cells[name]))
        elif not any(instance.pins for instance in netlist.instances if instance.cell == name):
            models.append(cell_models.write_empty_model(name))
        else:
            raise CheckError(f"cell {name} has no Liberty view and no model")
    (build / "cells.v").write_text("\n".join(models))
    (build / "power_window.sv").write_text(WINDOW_MODULE.replace("{bench_top}", args.bench_top))
    sources = [str(pathlib.Path(path).resolve()) for path in args.bench + args.models + [args.netlist]]
    sources += [str(build / "cells.v"), str(build / "power_window.sv")]
    file_list = build / "files.f"
    file_list.write_text("\n".join(sources) + "\n")

    # Hold-buffer classes
    # Together the lists must name every hold buffer of this netlist once, so that lists of
    # another layout cannot pass with names that happen to exist here.
    hold_classes = {}
    for path in map(pathlib.Path, args.hold_lists):
        try:
            hold_classes[path.stem] = path.read_text().split()
        except OSError as error:
            raise CheckError(f"cannot read the hold-buffer class {path.stem}: {error}")
    listed = [name for members in hold_classes.values() for name in members]
    netlist_names = {instance.name for instance in netlist.instances}
    unknown = sorted(set(listed) - netlist_names)
    if unknown:
        raise CheckError(f"{len(unknown)} listed hold buffers, {unknown[0]} among them, are not in the netlist")
    hold_buffers = {name for name in netlist_names if re.fullmatch(HOLD_PATTERN, name)}
    if hold_classes and (len(listed) != len(set(listed)) or set(listed) != hold_buffers):
        raise CheckError(f"the class lists name {len(listed)} hold buffers ({len(set(listed))} different), "
                         f"the netlist has {len(hold_buffers)}")

    # One gate-level run up to the end of each window
    scope = f"{args.bench_top}.{args.dut}"
    entries = {}
    for name, (start, end) in windows.items():
        saif = build / f"{name}.saif"
        saif.unlink(missing_ok=True)
        log = build / f"{name}_sim.log"
        command = shlex.split(args.sim.format(files=file_list, top=args.bench_top, saif=saif, scope=scope,
                                              from_ps=round(start * 1000), threads=args.threads,
                                              cache=build / "cache"))
        command += shlex.split(args.plusargs) + [f"+power_to_ns={end}"]
        result = run(command, log)
        if result is None or "POWER WINDOW DONE" not in result.stdout:
            raise CheckError(f"the {name} window did not run to its end (see {log})")
        if result.returncode != 0 or re.search(r"BENCH FAIL|POWER WINDOW FAIL|Assertion failed", result.stdout):
            raise CheckError(f"the bench failed on the netlist before the {name} window ended (see {log})")
        for edge in edges[name]:
            seen = re.findall(rf"^FIGURE {re.escape(edge)} ([-0-9.eE+]+)\s*$", result.stdout, re.M)
            if seen and float(seen[-1]) != figure_value(text, edge):
                raise CheckError(f"the netlist run printed {edge} {seen[-1]}, the workload log "
                                 f"{figure_value(text, edge):g} (see {log})")
        rename_keep = {args.bench_top, args.dut} if args.self_test_rename_instances else None
        entries[name] = prepare_activity(saif, start, end, args.bench_top, rename_keep)

    # Power of each window in a session of its own, so that no activity carries over
    environment = dict(os.environ)
    environment["POWER_SCOPE"] = scope.replace(".", "/")
    environment["POWER_OUT"] = str(build)
    environment["POWER_THREADS"] = str(max(1, args.threads // 2))
    environment["POWER_MIN_ANNOTATED_PCT"] = str(MIN_ANNOTATED_PCT)

    def power(name):
        for suffix in ("json", "tsv"):
            (build / f"{name}.{suffix}").unlink(missing_ok=True)
        session = dict(environment, POWER_NAME=name, POWER_SAIF=str(build / f"{name}.saif"))
        return run(shlex.split(args.power_command) + [args.power_tcl], build / f"{name}_power.log", env=session)

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = dict(zip(windows, pool.map(power, windows)))
    for name, result in results.items():
        if result is None or result.returncode != 0:
            reasons = re.findall(r"^IDLE POWER FAIL: (.*)$", result.stdout, re.M) if result else []
            reason = f": {reasons[-1]}" if reasons else ""
            raise CheckError(f"power analysis of the {name} window failed{reason} "
                             f"(see {build / (name + '_power.log')})")

    totals = {name: report_mw(build / f"{name}.json") for name in windows}
    instances = {name: read_instance_power(build / f"{name}.tsv") for name in windows}
    for name, rows in instances.items():
        missing = [instance.name for instance in netlist.instances if instance.name not in rows]
        if missing:
            raise CheckError(f"{len(missing)} cells of the netlist, {missing[0]} among them, have no power "
                             f"in the {name} window: the netlist and the DEF differ")
    structure = Structure(netlist, cells)
    parts, loads = split_parts(structure, args.root_clock, args.ring_clock)

    split = {name: collections.Counter() for name in windows}
    counts = collections.Counter()
    for name, rows in instances.items():
        for instance, (cell, internal, switching, leakage) in rows.items():
            if cell in macros:
                continue
            part = parts.get(instance, "rest")
            split[name]["leakage"] += leakage
            split[name][part] += internal + switching
            if name == "idle":
                counts[part] += 1
                counts["leakage"] += 1
        summed = sum(split[name].values())
        reported = totals[name][0]
        if abs(summed - reported) > REPORT_TOLERANCE * max(reported, 1e-6) + 0.005:
            raise CheckError(f"the {name} instances add up to {summed:.3f} mW, the report says {reported:.3f} mW")

    # Results
    idle = sum(split["idle"].values())
    full = sum(split["full"].values())
    if idle <= 0 or full <= 0:
        raise CheckError(f"standard-cell power is zero (idle {idle:.3f} mW, full {full:.3f} mW)")
    share = 100.0 * idle / full

    print(f"{'Window':<8} {'From ns':>10} {'To ns':>10} {'Entries':>8} {'Cells mW':>10} {'Macros mW':>10}")
    for name in windows:
        start, end = windows[name]
        print(f"{name:<8} {start:>10.1f} {end:>10.1f} {entries[name]:>8} {idle if name == 'idle' else full:>10.3f} "
              f"{totals[name][1]:>10.3f}")
    print()
    print(f"{'Part':<34} {'Cells':>7} {'Idle mW':>9} {'Idle %':>7} {'Full mW':>9}")
    for part, label in PARTS:
        print(f"{label:<34} {counts[part]:>7} {split['idle'][part]:>9.3f} {100 * split['idle'][part] / idle:>7.1f} "
              f"{split['full'][part]:>9.3f}")
    print(f"{'standard cells':<34} {counts['leakage']:>7} {idle:>9.3f} {100.0:>7.1f} {full:>9.3f}")
    print()
    print("Largest idle loads on the root clock, a gate with its branch")
    print(f"{'Idle mW':>9} {'Gates':>6} {'Registers':>9}  Load")
    idle_rows = instances["idle"]
    ranked = sorted(((sum(idle_rows[member][1] + idle_rows[member][2] for member in load["members"]
                          if member in idle_rows), key) for key, load in loads.items()), reverse=True)
    for value, key in ranked[:12]:
        print(f"{value:>9.4f} {loads[key]['gates']:>6} {loads[key]['registers']:>9}  {key}")
    print()
    if hold_classes:
        hold_total = collections.Counter()
        for hold_class, members in hold_classes.items():
            class_power = {name: sum(sum(rows[member][1:]) for member in members)
                           for name, rows in instances.items()}
            hold_total.update(class_power)
            print(f"Hold buffers {hold_class}: {len(members)} cells, idle {class_power['idle']:.5f} mW, "
                  f"full load {class_power['full']:.5f} mW")
        print(f"Hold buffers in all: {len(listed)} cells, idle {hold_total['idle']:.5f} mW, "
              f"full load {hold_total['full']:.5f} mW ({100 * hold_total['full'] / full:.2f}% of the "
              f"standard cells at full load)")
        print()
    passed = share <= args.limit_pct
    print(f"IDLE POWER {'PASS' if passed else 'FAIL'} ratio_pct={share:.2f} limit_pct={args.limit_pct:g} "
          f"idle_mW={idle:.3f} full_mW={full:.3f}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
