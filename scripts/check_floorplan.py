#!/usr/bin/env python3
"""Hold the placed design and the layout settings to the floorplan and scan plan."""

import argparse
import os
import re
import shutil
import sys
import tempfile
from collections import defaultdict

ASPECT = 2.0
# The outline was sized at 52%, and the netlist may still move a few points before RTL freeze.
UTILISATION = (0.47, 0.57)
SCAN_CHAINS = 32
RING_CHAIN = 31
TOP_SIGNAL_LAYER = "M7"
ASYNC_RESETS = ("rst_n", "ring_rst_n")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

PIN_SIDES = [
    ("host_", "north"),
    ("clk", "north"),
    ("dfi_", "south"),
    ("ring_", "west"),
    ("rst_n", "west"),
    ("scan_", "west"),
]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Sizes and pin directions of every LEF macro."""
    sizes = {}
    directions = defaultdict(dict)
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, directions


def read_def(path):
    """Die, components, pins and net connections of a DEF."""
    design = {"components": {}, "pins": {}, "nets": {}, "signal_layers": set()}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            raise ValueError("%s has no %s section" % (path, name))
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]

    for entry in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            location = (int(x) / units, int(y) / units)
        else:
            status, location, orient = "UNPLACED", None, None
        design["components"][name] = {"master": master, "status": status, "location": location, "orient": orient}

    for entry in section("PINS"):
        name = re.match(r"-\s+(\S+)", entry).group(1)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][name] = {
            "location": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    for entry in section("NETS"):
        name = re.match(r"-\s+(\S+)", entry).group(1)
        head = entry.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", entry):
            design["signal_layers"].add(layer)
    return design


def unescape(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self, settings, sizes, directions):
        self.settings = settings
        self.sizes = sizes
        self.directions = directions
        self.misses = []

    def miss(self, message):
        self.misses.append(message)

    # Column spans in microns, west to east
    def columns(self):
        core = [float(value) for value in self.settings["CORE_AREA"].split()]
        control = float(self.settings["CONTROL_COLUMN_WIDTH"])
        slice_width = (core[2] - core[0] - control) / 10
        spans = {}
        x = core[0]
        for column in self.settings["SLICE_ORDER"].split():
            width = control if column == "control" else slice_width
            spans[column] = (x, x + width)
            x += width
        return core, spans

    def box(self, component):
        width, height = self.sizes[component["master"]]
        x, y = component["location"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def check_settings(self):
        if self.settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
            self.miss("MAX_ROUTING_LAYER is %s, not %s" % (self.settings.get("MAX_ROUTING_LAYER"), TOP_SIGNAL_LAYER))

    def check_outline(self, floorplan):
        x0, y0, x1, y1 = floorplan["die"]
        aspect = (x1 - x0) / (y1 - y0)
        if abs(aspect - ASPECT) > 0.01:
            self.miss("die is %.3f:1, not 2:1" % aspect)
        core, _ = self.columns()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        # The outline was sized from the synthesized netlist, so scan flops count at the
        # size of their plain twins, and taps and the flow's own tie copies are left out.
        used = 0.0
        for component in floorplan["components"].values():
            master = component["master"]
            if master.startswith(("FILLER", "DECAP", "TAPCELL", "TIE")):
                continue
            plain = re.sub(r"^SDF([HL])x(\d)", r"DFF\1QNx\2", master)
            width, height = self.sizes.get(plain, self.sizes[master])
            used += width * height
        utilisation = used / core_area
        print("utilisation at the floorplan: %.1f%% (synthesized cells and macros over the core)" % (100 * utilisation))
        if not UTILISATION[0] <= utilisation <= UTILISATION[1]:
            self.miss("utilisation %.1f%% at the floorplan lies outside %.0f to %.0f%%"
                      % (100 * utilisation, 100 * UTILISATION[0], 100 * UTILISATION[1]))

    def check_macros(self, placed):
        core, spans = self.columns()
        middle = (core[1] + core[3]) / 2
        plan = []
        for name, component in placed["components"].items():
            master = component["master"]
            clean = unescape(name)
            if master == "fakeregfile_64x64":
                group = "u_write_buffer" if clean.startswith("u_write_buffer") else "u_read_buffer"
                index = re.search(r"(\d+)", clean[len(group):])
                column = index.group(1) if index else None
                band = "upper" if group == "u_write_buffer" else "lower"
            elif master == "fakeram7_256x32":
                column = "control"
                band = "upper" if clean.startswith("u_mode_table") else "lower"
            else:
                continue
            plan.append((clean, component, column, band))
        if len(plan) != 20:
            self.miss("%d macros, not 20" % len(plan))
        seen = set()
        for clean, component, column, band in plan:
            if component["status"] not in ("FIXED", "FIRM"):
                self.miss("%s is %s, not fixed" % (clean, component["status"]))
                continue
            if component["orient"] != "N":
                self.miss("%s is in orientation %s, not R0 (N)" % (clean, component["orient"]))
            if column not in spans:
                self.miss("%s belongs to no column" % clean)
                continue
            key = (column, band)
            if key in seen:
                self.miss("two macros in column %s, %s band" % key)
            seen.add(key)
            x0, y0, x1, y1 = self.box(component)
            if x0 < spans[column][0] or x1 > spans[column][1]:
                self.miss("%s lies outside column %s" % (clean, column))
            if (band == "upper") != (y0 >= middle):
                self.miss("%s is not in the %s band" % (clean, band))

    def check_keepouts(self, placed):
        halo_x = float(self.settings.get("MACRO_ROWS_HALO_X", 0))
        halo_y = float(self.settings.get("MACRO_ROWS_HALO_Y", 0))
        macros = []
        cells = []
        for name, component in placed["components"].items():
            if component["location"] is None:
                self.miss("%s is not placed" % unescape(name))
                continue
            if component["master"].startswith("fake"):
                macros.append((name, self.box(component)))
            else:
                cells.append((name, self.box(component)))
        margin = 0.001
        for macro, (mx0, my0, mx1, my1) in macros:
            keepout = (mx0 - halo_x + margin, my0 - halo_y + margin, mx1 + halo_x - margin, my1 + halo_y - margin)
            for cell, (cx0, cy0, cx1, cy1) in cells:
                if cx0 < keepout[2] and keepout[0] < cx1 and cy0 < keepout[3] and keepout[1] < cy1:
                    self.miss("%s lies in the keep-out of %s" % (unescape(cell), unescape(macro)))

    def check_pins(self, placed):
        x0, y0, x1, y1 = placed["die"]
        _, spans = self.columns()
        for name, pin in placed["pins"].items():
            if pin["use"] != "SIGNAL":
                continue
            clean = unescape(name)
            if pin["location"] is None:
                self.miss("pin %s is not placed" % clean)
                continue
            x, y = pin["location"]
            side = "north" if y >= y1 - 0.5 else "south" if y <= y0 + 0.5 else "west" if x <= x0 + 0.5 else "east"
            expected = next((edge for prefix, edge in PIN_SIDES if clean.startswith(prefix)), None)
            if expected is None:
                self.miss("pin %s has no side in the plan" % clean)
            elif side != expected:
                self.miss("pin %s is on the %s edge, not %s" % (clean, side, expected))
            bit = re.match(r"(host_req_wdata|host_rsp_rdata|dfi_req_wdata|dfi_rd_data)\[(\d+)\]$", clean)
            if bit:
                column = str(int(bit.group(2)) // 64)
                if not spans[column][0] <= x <= spans[column][1]:
                    self.miss("pin %s is not over slice %s" % (clean, column))
            if clean == "clk" and abs(x - (x0 + x1) / 2) > 1.0:
                self.miss("clk is %.2f um from the middle of the north edge" % (x - (x0 + x1) / 2))

    def check_layers(self, placed):
        top = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
        for layer in placed["signal_layers"]:
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
                self.miss("signal wiring on %s, above %s" % (layer, TOP_SIGNAL_LAYER))

    def check_chains(self, placed):
        components = placed["components"]
        loads = defaultdict(list)
        driver = {}
        pin_net = {}
        net_of = {}
        for net, connections in placed["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    pin_net[unescape(pin)] = net
                    continue
                net_of[(inst, pin)] = net
                master = components[inst]["master"] if inst in components else None
                direction = self.directions.get(master, {}).get(pin)
                if direction == "OUTPUT":
                    driver[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))

        def is_buffer(inst):
            return re.match(r"(BUF|HB|INV)", components[inst]["master"]) is not None

        def next_hops(net, port):
            """Scan inputs and the scan_out port behind a net, through repair buffers."""
            found = []
            search = [net]
            for _ in range(8):
                behind = []
                for current in search:
                    if pin_net.get(port) == current:
                        found.append(("PIN", port))
                    for inst, pin in loads[current]:
                        if pin == "SI":
                            found.append((inst, pin))
                        elif pin == "A" and re.match(r"(BUF|HB)", components[inst]["master"]):
                            behind.append(net_of.get((inst, "Y")))
                search = [current for current in behind if current]
            return found

        def clock_of(inst):
            net = net_of.get((inst, "CLK"))
            for _ in range(64):
                if net is None:
                    return None
                if net not in driver:
                    ports = [pin for pin, port_net in pin_net.items() if port_net == net]
                    return ports[0] if ports else None
                stage, _ = driver[net]
                net = net_of.get((stage, "CLK")) or (net_of.get((stage, "A")) if is_buffer(stage) else None)
            return None

        def sync_source(inst):
            net = net_of.get((inst, "D"))
            for _ in range(16):
                if net is None:
                    return False
                if net not in driver:
                    return any(pin_net.get(port) == net for port in ASYNC_RESETS)
                stage, _ = driver[net]
                if re.match(r"(DFF|SDF)", components[stage]["master"]):
                    return clock_of(stage) != clock_of(inst)
                if not is_buffer(stage):
                    return False
                net = net_of.get((stage, "A"))
            return False

        def drives_one_flop(inst):
            net = net_of.get((inst, "QN"))
            for _ in range(16):
                if net is None or net in pin_net.values() or len(loads[net]) != 1:
                    return False
                stage, pin = loads[net][0]
                if re.match(r"(DFF|SDF)", components[stage]["master"]):
                    return pin == "D"
                if not is_buffer(stage):
                    return False
                net = net_of.get((stage, "Y"))
            return False

        def first_sync_stage(inst):
            return sync_source(inst) and drives_one_flop(inst)

        chained = set()
        lengths = {}
        for chain in range(SCAN_CHAINS):
            net = pin_net.get("scan_in[%d]" % chain)
            flops = []
            ended = False
            for _ in range(100000):
                if net is None:
                    break
                hops = next_hops(net, "scan_out[%d]" % chain)
                if hops == [("PIN", "scan_out[%d]" % chain)]:
                    ended = True
                    break
                if len(hops) != 1 or hops[0][0] == "PIN":
                    break
                inst = hops[0][0]
                if inst in chained:
                    self.miss("%s is in two chains" % unescape(inst))
                    break
                chained.add(inst)
                flops.append(inst)
                net = net_of.get((inst, "QN"))
            if not ended:
                self.miss("chain %d does not run from scan_in[%d] to scan_out[%d]" % (chain, chain, chain))
                continue
            lengths[chain] = len(flops)
            clocks = {clock_of(inst) for inst in flops}
            wanted = "ring_clk" if chain == RING_CHAIN else "clk"
            if clocks != {wanted}:
                self.miss("chain %d holds flops clocked by %s, not only %s" % (chain, sorted(map(str, clocks)), wanted))
            for inst in flops:
                if first_sync_stage(inst):
                    self.miss("chain %d holds the first synchronizer stage %s" % (chain, unescape(inst)))
        scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
        for inst in sorted(scan_flops - chained)[:10]:
            self.miss("scan flop %s is in no chain" % unescape(inst))
        core = [lengths[chain] for chain in lengths if chain != RING_CHAIN]
        if core and max(core) - min(core) > 1:
            self.miss("core chains hold %d to %d flops, not balanced" % (min(core), max(core)))
        print("scan chains: %d stitched, core %s to %s flops, ring %s flops"
              % (len(lengths), min(core, default=0), max(core, default=0), lengths.get(RING_CHAIN)))


def run_checks(settings, sizes, directions, floorplan_def, placed_def):
    checker = Checker(settings, sizes, directions)
    floorplan = read_def(floorplan_def)
    placed = read_def(placed_def)
    checker.check_settings()
    checker.check_outline(floorplan)
    checker.check_macros(placed)
    checker.check_keepouts(placed)
    checker.check_pins(placed)
    checker.check_layers(placed)
    checker.check_chains(placed)
    return checker.misses


def flip_one_macro(source, target):
    text = open(source).read()
    flipped, count = re.subn(r"(fakeregfile_64x64 \+ (?:FIXED|FIRM) \( -?\d+ -?\d+ \)) N ;", r"\1 FN ;", text, count=1)
    if count != 1:
        raise ValueError("no macro to flip in %s" % source)
    open(target, "w").write(flipped)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--self-test", action="store_true",
                        help="also require a miss on a copy of the placed DEF with one macro flipped")
    args = parser.parse_args()

    settings = read_settings(args.config)
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if name.endswith(".lef")]
    sizes, directions = read_lef(lefs)

    misses = run_checks(settings, sizes, directions, args.floorplan, args.placed)
    for message in misses:
        print("MISS " + message)
    print("floorplan check: %s" % ("pass" if not misses else "%d misses" % len(misses)))
    status = 1 if misses else 0

    if args.self_test:
        folder = tempfile.mkdtemp()
        try:
            flipped = os.path.join(folder, "flipped.def")
            flip_one_macro(args.placed, flipped)
            caught = run_checks(settings, sizes, directions, args.floorplan, flipped)
        finally:
            shutil.rmtree(folder)
        if any("orientation FN" in message for message in caught):
            print("self-test: a flipped macro is caught")
        else:
            print("self-test: a flipped macro was not caught")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
