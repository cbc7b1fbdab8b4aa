#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py : SLVT share of the layout's logic cells
# ============================================================================
"""Count the logic cells of a DEF by threshold flavour and hold SLVT to 35%.

Counted are the components whose LEF class is plain CORE or a tie cell, which
takes in clock-tree, hold and repair buffers and the clock gates. Macros (class
BLOCK) and physical-only cells (CORE SPACER, which holds fill and decap, CORE
WELLTAP and the other CORE subclasses without logic) are left out. The flavour
is the master's suffix: _ASAP7_75t_L (LVT), _R (RVT) and _SL (SLVT).
"""
import argparse
import glob
import os
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.35
LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def read_classes(lef_files):
    classes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and macro not in classes:
                classes[macro] = " ".join(words[1:])
            elif words[0] == "END" and words[1:] == [macro]:
                macro = None
    return classes


def read_masters(def_path):
    masters = Counter()
    declared = None
    inside = False
    with open(def_path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if words[0] == "-":
                masters[words[2]] += 1
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ValueError(f"COMPONENTS declares {declared} and lists {sum(masters.values())}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest SLVT share, as a fraction")
    arguments = parser.parse_args()

    lef_files = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))
                       + glob.glob(os.path.join(arguments.lef_dir, "fakeram7_*.lef")))
    classes = read_classes(lef_files)
    try:
        masters = read_masters(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  SLVT share: cannot read {arguments.def_file}: {error}")
        return 1

    counts = Counter()
    left_out = Counter()
    unknown = []
    for master, number in masters.items():
        kind = classes.get(master)
        flavour = FLAVOUR.search(master)
        if kind in LOGIC_CLASSES and flavour:
            counts[flavour.group(1)] += number
        elif kind is not None and kind not in LOGIC_CLASSES:
            left_out[kind] += number
        else:
            unknown.append(master)

    total = sum(counts.values())
    print(f"{arguments.def_file}: {sum(masters.values())} components")
    for kind, number in sorted(left_out.items()):
        print(f"  left out  {kind:<14} {number:8d}")
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"  counted   {name:<14} {counts[flavour]:8d}  {100.0 * counts[flavour] / max(total, 1):5.1f}%")
    print(f"  counted   {'all':<14} {total:8d}")

    if unknown:
        print(f"FAIL  SLVT share: masters without a LEF class or flavour: {unknown[:5]}")
        return 1
    if total == 0:
        print("FAIL  SLVT share: no logic cells counted")
        return 1
    share = counts["SL"] / total
    passed = share <= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'}  SLVT share {100.0 * share:.1f}% of {total} logic cells, "
          f"limit {100.0 * arguments.limit:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
