#!/usr/bin/env python3
# ============================================================================
# spare_reach.py : spare groups and their reach over the registers
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
SPARE = re.compile(r"^spare_([a-z]+\d?)_(\d+)_([a-z0-9]+)_\d+$")
TAP = re.compile(r"^u_xbar\.bank_slice\[(\d+)\]\.accumulator\.(channel_add\[\d+\]\.overflow|weight_overflow)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN"}
TAP_KINDS = ("OR4x1_ASAP7_75t_L", "AND2x2_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L")


def read_def(path):
    units = None
    cells = []
    taps = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y)))
            elif section == "nets":
                statement += line
                if ";" in line:
                    name = statement.split()[1].replace("\\", "")
                    if TAP.match(name):
                        head = statement.split(" + ")[0]
                        drivers = [inst.replace("\\", "") for inst, pin in CONNECTION.findall(head) if pin in OUTPUT_PINS]
                        taps[name] = drivers
                    statement = ""
    if units is None or not cells:
        sys.exit(f"spare_reach: no units or components in {path}")
    return units, cells, taps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-reach", type=float, required=True, help="Manhattan um from any register to a spare of every kind")
    parser.add_argument("--kinds", type=int, required=True, help="cell kinds every group must hold")
    parser.add_argument("--max-tap-reach", type=float, required=True,
                        help="Manhattan um from a bank overflow driver to an OR4, an AND2 and a scan flop")
    args = parser.parse_args()

    units, cells, taps = read_def(args.def_file)

    # Groups and their kinds
    members = defaultdict(list)
    kinds = defaultdict(set)
    registers = []
    places = {name: (x / units, y / units) for name, master, x, y in cells}
    for name, master, x, y in cells:
        spare = SPARE.match(name)
        if spare:
            region, index, kind = spare.groups()
            members[(region, int(index))].append((x / units, y / units, master))
            if kind != "tie":
                kinds[(region, int(index))].add(master)
        elif re.match(r"^(SDF|DFF|ASYNC_DFF)", master):
            registers.append((name, x / units, y / units))

    if not members or not registers:
        sys.exit("spare_reach: no spare groups or no registers found")

    failures = []
    centres = {}
    spreads = {}
    print("Spare groups")
    print(f"{'group':<14} {'cells':>5} {'kinds':>5} {'x um':>8} {'y um':>8} {'spread um':>9}")
    for key in sorted(members):
        points = members[key]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        spread = max(abs(p[0] - cx) + abs(p[1] - cy) for p in points)
        centres[key] = (cx, cy)
        spreads[key] = spread
        print(f"{key[0] + '_' + str(key[1]):<14} {len(points):>5} {len(kinds[key]):>5} {cx:8.1f} {cy:8.1f} {spread:9.1f}")
        if len(kinds[key]) < args.kinds:
            failures.append(f"group {key[0]}_{key[1]} holds {len(kinds[key])} kinds, not {args.kinds}")
        slow = sorted({p[2] for p in points if not p[2].endswith("_ASAP7_75t_L")})
        if slow:
            failures.append(f"group {key[0]}_{key[1]} holds cells that are not low-Vt: {', '.join(slow)}")

    # Reach: Manhattan distance from each register to the nearest spare of
    # every kind, the worst kind counting. Groups are visited nearest first,
    # and a group whose centre lies farther than the best hit plus its spread
    # cannot hold a nearer spare.
    all_kinds = sorted(set().union(*kinds.values()))
    distances = []
    for name, x, y in registers:
        order = sorted(centres, key=lambda key: abs(x - centres[key][0]) + abs(y - centres[key][1]))
        reach = 0.0
        for kind in all_kinds:
            best = math.inf
            for key in order:
                cx, cy = centres[key]
                if abs(x - cx) + abs(y - cy) - spreads[key] > best:
                    break
                for px, py, master in members[key]:
                    if master == kind:
                        best = min(best, abs(x - px) + abs(y - py))
            reach = max(reach, best)
        distances.append((reach, name))
    distances.sort()
    count = len(distances)
    worst, worst_name = distances[-1]
    percentile = distances[int(0.99 * (count - 1))][0]
    mean = sum(d for d, _ in distances) / count
    by_region = defaultdict(int)
    for key, points in members.items():
        by_region[key[0]] += len(points)

    print()
    print(f"Spare cells: {sum(by_region.values())} in {len(members)} groups")
    for region in sorted(by_region):
        print(f"  {region:<10} {by_region[region]:>5}")
    print(f"Registers: {count}")
    print(f"Reach to every kind, Manhattan (um): mean {mean:.1f}, 99th percentile {percentile:.1f}, "
          f"worst {worst:.1f} at {worst_name}")

    # Taps: every bank overflow net's driver to the cells of a first stage
    if len(taps) != 8 * 17:
        failures.append(f"{len(taps)} overflow taps found, not {8 * 17}")
    tap_worst, tap_name = 0.0, ""
    for net, drivers in sorted(taps.items()):
        if len(drivers) != 1 or drivers[0] not in places:
            failures.append(f"tap {net} has drivers {drivers}")
            continue
        x, y = places[drivers[0]]
        for kind in TAP_KINDS:
            best = min((abs(x - px) + abs(y - py) for points in members.values()
                        for px, py, master in points if master == kind), default=math.inf)
            if best > tap_worst:
                tap_worst, tap_name = best, net
    print(f"Taps: {len(taps)} overflow nets, worst reach to an OR4, an AND2 and a scan flop {tap_worst:.1f} um at {tap_name}")
    if tap_worst > args.max_tap_reach:
        failures.append(f"worst tap reach {tap_worst:.1f} um exceeds {args.max_tap_reach} um")

    if worst > args.max_reach:
        failures.append(f"worst reach {worst:.1f} um exceeds {args.max_reach} um")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS: every group holds all {args.kinds} kinds, and every register lies within {args.max_reach} um of a spare of each")


if __name__ == "__main__":
    main()
