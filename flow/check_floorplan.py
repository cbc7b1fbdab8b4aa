#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.02
TARGET_ASPECT = 4.0
ASPECT_TOLERANCE = 0.05
BANK_CHANNEL_UM = 20.0
CORE_CHAINS = 15
NON_SCAN_FLOPS = 4
TOP_SIGNAL_LAYER = 7

BANK_MACRO = "fakeram7_64x256"
RAY_MACRO = "fakeram7_256x32"
MACRO_COUNTS = {BANK_MACRO: 16, RAY_MACRO: 4}
WEST_PORTS = re.compile(r"^(clk_core|rst_core_n|clk_reg|rst_reg_n|reg_\w+|scan_\w+)(\[\d+\])?$")


# ---------------------------------------------------------------------------
# LEF and DEF reading
# ---------------------------------------------------------------------------
class Library:
    def __init__(self, lef_files):
        self.size = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(set)
        for path in lef_files:
            self.read(path)

    def read(self, path):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and ";" not in words):
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                self.size[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                if words[1] == "INPUT":
                    self.inputs[macro].append(pin)
                elif words[1] == "OUTPUT":
                    self.outputs[macro].add(pin)
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                if pin in self.inputs[macro]:
                    self.inputs[macro].remove(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


class Design:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.die = None
        section = None
        body = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    self.die = numbers[:4]
                elif words[0] == "ROW":
                    self.rows.append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and words[1] == section:
                getattr(self, "read_" + section.lower())(statements(body))
                section = None
                continue
            body.append(line)
        self.die = [value / self.dbu for value in self.die]

    def read_components(self, items):
        for item in items:
            words = item.split()
            name, master = words[1], words[2]
            placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", item)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", item)
            self.components[name] = {
                "master": master,
                "location": (int(placed.group(2)) / self.dbu, int(placed.group(3)) / self.dbu) if placed else None,
                "orientation": placed.group(4) if placed else None,
                "halo": [int(value) / self.dbu for value in halo.groups()] if halo else None,
            }

    def read_pins(self, items):
        for item in items:
            words = item.split()
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            layers = re.findall(r"\+ LAYER (\w+)", item)
            self.pins[words[1]] = {
                "location": (int(placed.group(2)) / self.dbu, int(placed.group(3)) / self.dbu) if placed else None,
                "layers": layers,
                "special": "+ SPECIAL" in item,
            }

    def read_nets(self, items):
        self.net_of = {}
        for item in items:
            name = item.split()[1]
            members = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
            self.nets[name] = members
            for component, pin in members:
                self.net_of[(component, pin)] = name
            routed = re.findall(r"(?:ROUTED|NEW) M(\d)", item)
            if any(int(layer) > TOP_SIGNAL_LAYER for layer in routed):
                self.high_wires = getattr(self, "high_wires", []) + [name]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failed += 1


def box(design, library, name):
    component = design.components[name]
    width, height = library.size[component["master"]]
    x, y = component["location"]
    return (x, y, x + width, y + height)


def core_area(design, library):
    x0 = min(int(row[3]) for row in design.rows) / design.dbu
    y0 = min(int(row[4]) for row in design.rows) / design.dbu
    x1 = max(int(row[3]) + int(row[7]) * int(row[11]) for row in design.rows) / design.dbu
    site_height = library.size.get(design.rows[0][2], (0, 0.27))[1]
    y1 = max(int(row[4]) for row in design.rows) / design.dbu + site_height
    return x0, y0, x1, y1


def check_outline(report, design, library):
    x0, y0, x1, y1 = core_area(design, library)
    cells = sum(library.size[item["master"]][0] * library.size[item["master"]][1]
                for item in design.components.values()
                if not item["master"].startswith("TAPCELL"))
    utilization = cells / ((x1 - x0) * (y1 - y0))
    aspect = (x1 - x0) / (y1 - y0)
    report.check("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{100 * utilization:.1f}% of a core of {x1 - x0:.2f} x {y1 - y0:.2f} um at the floorplan")
    report.check("aspect", abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE, f"{aspect:.2f}:1")


def check_macros(report, design, library):
    die = design.die
    x0, y0, x1, y1 = core_area(design, library)
    macros = {name: item for name, item in design.components.items() if item["master"] in MACRO_COUNTS}
    for master, count in MACRO_COUNTS.items():
        found = sum(1 for item in macros.values() if item["master"] == master)
        report.check("macro count", found == count, f"{found} {master}")

    bad_orientation = [name for name, item in macros.items() if item["orientation"] not in ("N", "FN")]
    report.check("macro orientation", not bad_orientation, f"R0 or MY; off: {bad_orientation[:3]}")

    outside = [name for name in macros
               if not (die[0] <= box(design, library, name)[0] and box(design, library, name)[2] <= die[2]
                       and die[1] <= box(design, library, name)[1] and box(design, library, name)[3] <= die[3])]
    report.check("macro inside die", not outside, f"outside: {outside[:3]}")

    # Each MY bank macro faces an R0 one across the channel, in rows flush with the core.
    banks = [name for name, item in macros.items() if item["master"] == BANK_MACRO]
    unpaired = []
    for name in banks:
        if macros[name]["orientation"] != "FN":
            continue
        left = box(design, library, name)
        partner = [other for other in banks if macros[other]["orientation"] == "N"
                   and abs(box(design, library, other)[1] - left[1]) < 0.01
                   and abs(box(design, library, other)[0] - left[2] - BANK_CHANNEL_UM) < 0.1]
        if len(partner) != 1:
            unpaired.append(name)
    report.check("bank pairs", not unpaired and len(banks) == 16,
                 f"MY | {BANK_CHANNEL_UM:.0f} um channel | R0; unpaired: {unpaired[:3]}")
    not_flush = [name for name in banks
                 if min(abs(box(design, library, name)[1] - y0), abs(box(design, library, name)[3] - y1)) > 0.05]
    report.check("bank rows", not not_flush, f"flush with the north or south core edge; off: {not_flush[:3]}")

    # Keep-outs
    no_halo = [name for name, item in macros.items() if not item["halo"] or min(item["halo"]) < 1.0]
    report.check("macro halos", not no_halo, f"at least 1 um on every side; missing: {no_halo[:3]}")
    keep_outs = []
    for name, item in macros.items():
        left, bottom, right, top = item["halo"] or (0, 0, 0, 0)
        mx0, my0, mx1, my1 = box(design, library, name)
        keep_outs.append((mx0 - left, my0 - bottom, mx1 + right, my1 + top))
    intruders = []
    for name, item in design.components.items():
        if item["master"] in MACRO_COUNTS or item["location"] is None:
            continue
        cx0, cy0, cx1, cy1 = box(design, library, name)
        for kx0, ky0, kx1, ky1 in keep_outs:
            if cx0 < kx1 - 1e-3 and cx1 > kx0 + 1e-3 and cy0 < ky1 - 1e-3 and cy1 > ky0 + 1e-3:
                intruders.append(name)
                break
    report.check("keep-outs", not intruders, f"cells inside a macro keep-out: {len(intruders)} {intruders[:3]}")
    return banks


def check_pins(report, design, library, banks):
    die = design.die
    middle = (die[1] + die[3]) / 2
    band_low = max(box(design, library, name)[3] for name in banks if box(design, library, name)[3] < middle)
    band_high = min(box(design, library, name)[1] for name in banks if box(design, library, name)[1] > middle)
    wrong = []
    unplaced = []
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        if pin["location"] is None:
            unplaced.append(name)
            continue
        x, y = pin["location"]
        side = ("west" if x - die[0] < 1 else "east" if die[2] - x < 1
                else "south" if y - die[1] < 1 else "north" if die[3] - y < 1 else "inside")
        if name.startswith("pix_"):
            expected = side == "north"
        elif name.startswith("bev_"):
            expected = side == "south"
        elif WEST_PORTS.match(name):
            expected = side == "west" and band_low <= y <= band_high
        else:
            expected = False
        if not expected:
            wrong.append(f"{name} ({side})")
    report.check("pins placed", not unplaced, f"unplaced: {unplaced[:3]}")
    report.check("pin sides", not wrong,
                 f"pix north, bev south, the rest west between y {band_low:.1f} and {band_high:.1f}; off: {wrong[:4]}")
    high = [name for name, pin in design.pins.items() if not pin["special"]
            and any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in pin["layers"] if layer.startswith("M"))]
    report.check("pin layers", not high, f"signal pins on M1 to M{TOP_SIGNAL_LAYER}; above: {high[:3]}")


def check_routing_layers(report, design, settings):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    in_range = low.startswith("M") and high.startswith("M") and 1 <= int(low[1:]) <= int(high[1:]) <= TOP_SIGNAL_LAYER
    report.check("routing layers", in_range and not getattr(design, "high_wires", []),
                 f"signals on {low} to {high}; nets above M{TOP_SIGNAL_LAYER}: {getattr(design, 'high_wires', [])[:3]}")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library

    def master(self, component):
        return self.design.components[component]["master"]

    def driver(self, net):
        for component, pin in self.design.nets.get(net, []):
            if component == "PIN":
                return ("PIN", pin)
            if pin in self.library.outputs[self.master(component)]:
                return (component, pin)
        return None

    def through_input(self, component):
        master = self.master(component)
        if master.startswith("ICG"):
            return "CLK"
        inputs = self.library.inputs[master]
        return inputs[0] if len(inputs) == 1 else None

    def clock_root(self, net):
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            pin = self.through_input(driver[0])
            if pin is None:
                return None
            net = self.design.net_of.get((driver[0], pin))
        return None

    def flop_clock(self, flop):
        return self.clock_root(self.design.net_of.get((flop, "CLK")))

    def captures_other_clock(self, flop):
        own = self.flop_clock(flop)
        net = self.design.net_of.get((flop, "D"))
        for _ in range(8):
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return False
            if (driver[0], "CLK") in self.design.net_of:
                return self.flop_clock(driver[0]) != own
            pin = self.through_input(driver[0])
            if pin is None or self.master(driver[0]).startswith("ICG"):
                return False
            net = self.design.net_of.get((driver[0], pin))
        return False

    # Buffers and inverters, whatever the repair drew them from
    def is_repeater(self, component):
        master = self.master(component)
        return len(self.library.inputs[master]) == 1 and len(self.library.outputs[master]) == 1

    def scan_loads(self, net):
        stages, ports, seen, pending = [], [], set(), [net]
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for component, pin in self.design.nets.get(current, []):
                if component == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    stages.append(component)
                elif self.is_repeater(component) and pin in self.library.inputs[self.master(component)]:
                    for output in self.library.outputs[self.master(component)]:
                        pending.append(self.design.net_of.get((component, output)))
        return stages, ports


def check_scan(report, design, library):
    netlist = Netlist(design, library)
    scan_flops = {name for name, item in design.components.items() if re.match(r"^SDF[HL]x", item["master"])}
    other_flops = [name for name, item in design.components.items() if re.match(r"^DFF", item["master"])]
    synchronizers = [name for name in other_flops if re.match(r"^u_(core|reg)_reset\.", name)]
    report.check("non-scan flops", len(other_flops) == NON_SCAN_FLOPS and len(synchronizers) == NON_SCAN_FLOPS,
                 f"{len(other_flops)} outside the chains, {len(synchronizers)} of them reset synchronizers")

    chains = []
    problems = []
    for index in range(CORE_CHAINS + 1):
        start = design.net_of.get(("PIN", f"scan_in[{index}]"))
        flops = []
        net = start
        while True:
            stages, ports = netlist.scan_loads(net)
            if len(stages) == 1 and stages[0] not in flops:
                flops.append(stages[0])
                net = design.net_of.get((stages[0], "QN"))
                continue
            if not stages and f"scan_out[{index}]" in ports:
                break
            problems.append(f"chain {index} breaks after {len(flops)} flops")
            break
        chains.append(flops)

    stitched = [flop for chain in chains for flop in chain]
    report.check("chains", not problems and len(chains) == CORE_CHAINS + 1,
                 f"scan_in[i] to scan_out[i] through scan flops; {problems[:3]}")
    report.check("chain coverage", set(stitched) == scan_flops and len(stitched) == len(scan_flops),
                 f"{len(stitched)} of {len(scan_flops)} scan flops stitched once")

    # The stitch splits the flops to one, and the spare share adds one more
    lengths = [len(chain) for chain in chains[:CORE_CHAINS]]
    report.check("chain balance", lengths and max(lengths) - min(lengths) <= 2,
                 f"chains 0 to {CORE_CHAINS - 1}: {min(lengths or [0])} to {max(lengths or [0])} flops, "
                 f"chain {CORE_CHAINS}: {len(chains[CORE_CHAINS])}")

    wrong_clock = [f"{index}:{flop}" for index, chain in enumerate(chains) for flop in chain
                   if netlist.flop_clock(flop) != ("clk_reg" if index == CORE_CHAINS else "clk_core")]
    report.check("chain clocks", not wrong_clock,
                 f"chain {CORE_CHAINS} on clk_reg, the rest on clk_core; off: {wrong_clock[:3]}")

    bad_ends = [index for index, chain in enumerate(chains) if chain and netlist.captures_other_clock(chain[-1])]
    report.check("chain ends", not bad_ends, f"no chain ends on a synchronizer's first stage; off: {bad_ends}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    library = Library(sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
                      + [os.path.join(arguments.lef_dir, f"{name}.lef") for name in MACRO_COUNTS]
                      + [os.path.join(arguments.lef_dir, "asap7_tech_1x_201209.lef")])
    settings = read_settings(arguments.config)
    report = Report()

    report.check("settings", settings.get("FLOORPLAN_UTILIZATION") == str(TARGET_UTILIZATION)
                 and float(settings.get("FLOORPLAN_ASPECT", 0)) == TARGET_ASPECT,
                 f"utilization {settings.get('FLOORPLAN_UTILIZATION')}, aspect {settings.get('FLOORPLAN_ASPECT')}")
    check_outline(report, Design(arguments.floorplan), library)

    placed = Design(arguments.placed)
    unplaced = [name for name, item in placed.components.items() if item["location"] is None]
    report.check("placement", not unplaced, f"{len(placed.components)} instances, unplaced: {unplaced[:3]}")
    banks = check_macros(report, placed, library)
    check_pins(report, placed, library, banks)
    check_routing_layers(report, placed, settings)
    check_scan(report, placed, library)

    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
