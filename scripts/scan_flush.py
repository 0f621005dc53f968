#!/usr/bin/env python3
"""Scan-shift simulation of a gate netlist through every chain, with chains traced from the netlist."""
import argparse
import pathlib
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

CHAINS = 32
EXTRA_CYCLES = 64
SHIFT_PERIOD_NS = 10
SIM_TIME_LIMIT_S = 3600


class ChainError(Exception):
    pass


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.sense = {name: cell_models.single_input_sense(cell) for name, cell in cells.items()}
        self.scan = {name: cell_models.scan_path(cell) for name, cell in cells.items()}

        # Nets joined by assigns share one representative name
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            parent[find(left)] = find(right)
        self.find = find

        self.loads = {}
        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin, bits in instance.pins.items():
                if len(bits) == 1 and cell.pins.get(pin, {}).get("direction") == "input":
                    self.loads.setdefault(find(bits[0]), []).append((instance, pin))

        self.output_ports = {}
        for name, direction in netlist.ports.items():
            if direction == "output":
                for bit in cell_models.port_bits(netlist, name):
                    self.output_ports.setdefault(find(bit), []).append(bit)

    def output_net(self, instance, pin):
        bits = instance.pins.get(pin) or []
        return self.find(bits[0]) if len(bits) == 1 else None

    def targets(self, net, inverted):
        """Scan inputs and scan_out bits reached from a net through buffers and inverters."""
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.output_ports.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, inverted))
            for instance, pin in self.loads.get(net, []):
                sense = self.sense.get(instance.cell)
                if sense:
                    output = self.cells[instance.cell].outputs()[0]
                    next_net = self.output_net(instance, output)
                    if next_net is not None:
                        pending.append((next_net, inverted ^ (sense == "inverter")))
                elif self.scan.get(instance.cell) and pin == "SI":
                    found.append(("flop", instance, inverted))
        return found

    def trace(self, chain):
        """Flops of one chain in shift order, and the number of inversions from scan_in to scan_out."""
        start = self.find(f"scan_in[{chain}]")
        flops = []
        visited = set()
        inversions = 0
        net = start
        while True:
            found = self.targets(net, False)
            if not found:
                where = flops[-1].name if flops else f"scan_in[{chain}]"
                raise ChainError(f"the chain stops after {len(flops)} flops, at {where}")
            if len(found) > 1:
                names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found[:4])
                raise ChainError(f"{len(found)} scan inputs are reached after {len(flops)} flops: {names}")
            kind, target, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise ChainError(f"the chain ends at {target}")
                return flops, inversions
            if target.name in visited:
                raise ChainError(f"the chain loops back to {target.name}")
            visited.add(target.name)
            flops.append(target)
            onward = []
            for output, inverts in self.scan[target.cell].items():
                next_net = self.output_net(target, output)
                if next_net is not None:
                    onward.append((next_net, inverts))
            if len(onward) != 1:
                raise ChainError(f"{target.name} drives {len(onward)} scan outputs")
            net, inverts = onward[0]
            inversions += inverts


def write_models(design, model_files, path):
    modelled = set()
    for model in model_files:
        modelled |= set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(model).read_text(), re.M))
    text = []
    unknown = []
    for name in sorted({instance.cell for instance in design.netlist.instances}):
        if name in modelled:
            continue
        if name in design.cells:
            text.append(cell_models.write_cell_model(design.cells[name]))
        else:
            unknown.append(name)
    for name in unknown:
        connected = any(instance.pins for instance in design.netlist.instances if instance.cell == name)
        if connected:
            raise ChainError(f"cell {name} has no Liberty view and no model")
        text.append(cell_models.write_empty_model(name))
    path.write_text("\n".join(text))


def write_bench(design, chains, cycles, seed, folder):
    """Stimulus, expected values and a bench that shifts every chain at once."""
    generator = random.Random(seed)
    stimulus = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    expected = []
    for cycle in range(1, cycles + 1):
        row = []
        for chain in range(CHAINS):
            length, inversions = chains[chain]
            if cycle < length or length == 0:
                row.append("x")
            else:
                row.append(str(stimulus[cycle - length][chain] ^ (inversions & 1)))
        expected.append(row)
    (folder / "stimulus.mem").write_text("".join("".join(map(str, reversed(row))) + "\n" for row in stimulus))
    (folder / "expected.mem").write_text("".join("".join(reversed(row)) + "\n" for row in expected))

    netlist = design.netlist
    held = {"clk", "ring_clk", "scan_en", "scan_in", "scan_out", "rst_n", "ring_rst_n"}
    connections = [".clk(clk)", ".ring_clk(clk)", ".scan_en(1'b1)", ".scan_in(scan_in)",
                   ".scan_out(scan_out)", ".rst_n(1'b1)", ".ring_rst_n(1'b1)"]
    for name in netlist.port_order:
        if name in held:
            continue
        if netlist.ports.get(name) == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    missing = held - set(netlist.port_order)
    if missing:
        raise ChainError(f"the netlist has no port {', '.join(sorted(missing))}")

    half = SHIFT_PERIOD_NS // 2
    bench = f"""`timescale 1ns/1ps
module scan_flush_tb;
  reg clk = 1'b0;
  reg [{CHAINS - 1}:0] scan_in = '0;
  wire [{CHAINS - 1}:0] scan_out;
  reg [{CHAINS - 1}:0] stimulus [0:{cycles - 1}];
  reg [{CHAINS - 1}:0] expected [0:{cycles - 1}];
  integer checked [0:{CHAINS - 1}];
  integer errors [0:{CHAINS - 1}];
  integer first_error [0:{CHAINS - 1}];
  integer cycle;
  integer chain;

  {netlist.module} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  initial begin
    $readmemb("stimulus.mem", stimulus);
    $readmemb("expected.mem", expected);
    for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // Input changes at the falling edge; scan_out is read just before it.
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{half} clk = 1'b1;
      #{half};
      for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin
        if (expected[cycle][chain] !== 1'bx) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            errors[chain] = errors[chain] + 1;
            if (first_error[chain] < 0) first_error[chain] = cycle + 1;
          end
        end
      end
      clk = 1'b0;
    end

    for (chain = 0; chain < {CHAINS}; chain = chain + 1)
      $display("CHAIN %0d checked %0d errors %0d first_error_edge %0d", chain, checked[chain], errors[chain],
               first_error[chain]);
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""
    (folder / "scan_flush_tb.v").write_text(bench)


def break_copy(netlist_path, chains_found, mode, chain, folder):
    """A copy of the netlist with one fault in the middle of a chain, for the self-test."""
    flops = chains_found[chain][0]
    victim = flops[len(flops) // 2]
    pin = "SI" if mode == "cut" else "SE"
    text = pathlib.Path(netlist_path).read_text()
    header = re.compile(re.escape(victim.cell) + r"\s+\\?" + re.escape(victim.name) + r"\s*\(")
    match = header.search(text)
    if not match:
        raise ChainError(f"cannot find {victim.name} in {netlist_path}")
    statement_end = text.find(";", match.end())
    statement = text[match.start():statement_end]
    changed = re.sub(r"\." + pin + r"\(\s*[^()]*?\)", f".{pin}(1'b0)", statement, count=1)
    if changed == statement:
        raise ChainError(f"cannot rewire {victim.name}/{pin}")
    path = folder / f"netlist_{mode}_chain{chain}.v"
    path.write_text(text[:match.start()] + changed + text[statement_end:])
    return path, victim.name


def run_check(netlist_path, args, folder, label):
    """Trace and shift one netlist. Returns (passed, lines of the report)."""
    folder.mkdir(parents=True, exist_ok=True)
    report = []
    try:
        netlist = cell_models.read_netlist(netlist_path, args.top)
    except (OSError, ValueError) as error:
        return False, [f"cannot read the netlist {netlist_path}: {error}"]
    used = {instance.cell for instance in netlist.instances}
    try:
        cells = cell_models.read_liberty(args.liberty, used)
    except (OSError, ValueError) as error:
        return False, [f"cannot read Liberty: {error}"]
    design = Design(netlist, cells)

    # Chains from the netlist
    chains = {}
    traced = {}
    failed = set()
    on_chain = set()
    for chain in range(CHAINS):
        try:
            flops, inversions = design.trace(chain)
            traced[chain] = (flops, inversions)
            chains[chain] = (len(flops), inversions)
            on_chain |= {flop.name for flop in flops}
        except ChainError as error:
            chains[chain] = (0, 0)
            failed.add(chain)
            report.append(f"chain {chain}: trace FAIL, {error}")
    scan_flops = [instance for instance in netlist.instances if design.scan.get(instance.cell)]
    unchained = [instance.name for instance in scan_flops if instance.name not in on_chain]

    # Shift simulation
    cycles = max(length for length, _ in chains.values()) + EXTRA_CYCLES
    results = {}
    if len(failed) < CHAINS:
        models = folder / "cells.v"
        try:
            write_models(design, args.models, models)
            write_bench(design, chains, cycles, args.seed, folder)
        except (OSError, ValueError, ChainError) as error:
            return False, report + [f"cannot write the simulation: {error}"]
        binary = folder / "scan_flush.vvp"
        compile_command = [args.iverilog, "-g2012", "-o", str(binary), "-s", "scan_flush_tb",
                           str(folder / "scan_flush_tb.v"), str(pathlib.Path(netlist_path).resolve()),
                           str(models)] + [str(pathlib.Path(model).resolve()) for model in args.models]
        log = folder / "simulation.log"
        try:
            compiled = subprocess.run(compile_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                      timeout=SIM_TIME_LIMIT_S)
            if compiled.returncode != 0:
                log.write_text(compiled.stdout)
                return False, report + [f"the simulation did not compile (see {log})"]
            ran = subprocess.run([args.vvp, "-n", str(binary.resolve())], cwd=folder, stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=SIM_TIME_LIMIT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            return False, report + [f"the simulator did not finish: {error}"]
        log.write_text(compiled.stdout + ran.stdout)
        if "SHIFT DONE" not in ran.stdout:
            return False, report + [f"the simulation ended early (see {log})"]
        for match in re.finditer(r"^CHAIN (\d+) checked (\d+) errors (\d+) first_error_edge (-?\d+)", ran.stdout, re.M):
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])

    # Verdict per chain
    report.append(f"{label}: {len(scan_flops)} scan flops, {cycles} shift cycles")
    report.append(f"{'chain':>5} {'flops':>6} {'inversions':>10} {'checked':>8} {'errors':>7}  result")
    passed = True
    for chain in range(CHAINS):
        length, inversions = chains[chain]
        if chain in failed:
            report.append(f"{chain:>5} {'-':>6} {'-':>10} {'-':>8} {'-':>7}  FAIL (trace)")
            passed = False
            continue
        checked, errors, first_error = results.get(chain, (0, -1, -1))
        good = chain in results and errors == 0 and checked >= EXTRA_CYCLES
        passed &= good
        note = "" if good else f" (first mismatch at edge {first_error})" if errors > 0 else " (not checked)"
        report.append(f"{chain:>5} {length:>6} {inversions:>10} {checked:>8} {errors:>7}  "
                      f"{'PASS' if good else 'FAIL'}{note}")
    if unchained:
        passed = False
        report.append(f"{len(unchained)} scan flops are on no chain, for example {unchained[0]}")
    return passed, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="gostyn_ecc")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files for every cell in the netlist")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--build", default="build/ownchecks/scan_flush")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    parser.add_argument("--self-test", type=int, metavar="CHAIN",
                        help="also run on two broken copies of the netlist (a cut SI and an SE tied low) "
                             "in that chain, each of which must fail")
    args = parser.parse_args()

    for tool in (args.iverilog, args.vvp):
        if shutil.which(tool) is None:
            print(f"SCAN FLUSH FAIL: {tool} is not installed")
            return 1
    build = pathlib.Path(args.build)
    passed, report = run_check(args.netlist, args, build / "netlist", "netlist")
    print("\n".join(report))
    (build / "report.txt").write_text("\n".join(report) + "\n")
    print(f"SCAN FLUSH {'PASS' if passed else 'FAIL'}")
    if args.self_test is None:
        return 0 if passed else 1

    # Self-test: each broken copy must fail
    chain = args.self_test
    netlist = cell_models.read_netlist(args.netlist, args.top)
    cells = cell_models.read_liberty(args.liberty, {instance.cell for instance in netlist.instances})
    design = Design(netlist, cells)
    try:
        found = {chain: design.trace(chain)}
    except ChainError as error:
        print(f"SELF-TEST FAIL: chain {chain} cannot be traced in the original netlist: {error}")
        return 1
    caught_all = True
    for mode in ("cut", "enable"):
        copy, victim = break_copy(args.netlist, found, mode, chain, build)
        broken_passed, broken_report = run_check(copy, args, build / f"broken_{mode}", f"broken copy ({mode})")
        lines = [line for line in broken_report if f"{chain:>5} " in line[:6] or line.startswith(f"chain {chain}:")]
        print(f"self-test {mode} at {victim}: {'not caught' if broken_passed else 'caught'}; " + " | ".join(lines))
        caught_all &= not broken_passed
    print(f"SELF-TEST {'PASS' if caught_all else 'FAIL'}")
    return 0 if passed and caught_all else 1


if __name__ == "__main__":
    sys.exit(main())
