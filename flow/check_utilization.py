#!/usr/bin/env python3
# ============================================================================
# check_utilization.py : starting utilization and aspect of the floorplan
# ============================================================================
"""Measure the starting utilization and the core aspect on the floorplan DEF.

The utilization is the area of every component of the floorplan DEF except
the physical-only cells (tap, fill, decap), that is the synthesized cells as
the floorplan stage leaves them, after the scan swap and still unplaced, and
the macros, over the core area. The core is the bounding box of the placement
rows, which is the flow's core area, and the aspect is its width over its
height. The definitions and limits are those of the placed layout check, whose
reader this script uses.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="DEF after the floorplan")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    library = floorplan.Library(
        sorted(floorplan.glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
        + [os.path.join(arguments.lef_dir, f"{name}.lef") for name in floorplan.MACRO_COUNTS]
        + [os.path.join(arguments.lef_dir, "asap7_tech_1x_201209.lef")])
    try:
        design = floorplan.Design(arguments.def_file)
        if not design.rows or not design.components:
            raise ValueError("no rows or no components")
        x0, y0, x1, y1 = floorplan.core_area(design, library)
    except (OSError, ValueError, TypeError, IndexError, AttributeError) as error:
        print(f"FAIL  utilization: cannot read {arguments.def_file}: {error!r}")
        return 1

    # Areas by kind
    areas = {"standard cells": [0, 0.0], "macros": [0, 0.0], "physical only (left out)": [0, 0.0]}
    missing = set()
    for item in design.components.values():
        master = item["master"]
        if master not in library.size:
            missing.add(master)
            continue
        width, height = library.size[master]
        if master in floorplan.MACRO_COUNTS:
            kind = "macros"
        elif master.startswith(PHYSICAL_ONLY):
            kind = "physical only (left out)"
        else:
            kind = "standard cells"
        areas[kind][0] += 1
        areas[kind][1] += width * height
    if missing:
        print(f"FAIL  utilization: masters without a LEF size: {sorted(missing)[:5]}")
        return 1

    width, height = x1 - x0, y1 - y0
    core = width * height
    used = areas["standard cells"][1] + areas["macros"][1]
    utilization = used / core
    aspect = width / height
    die_width, die_height = design.die[2] - design.die[0], design.die[3] - design.die[1]

    print(f"{arguments.def_file}")
    for kind, (count, area) in areas.items():
        print(f"  {kind:<26} {count:8d}  {area:10.1f} um2")
    print(f"  {'core':<26} {width:.2f} x {height:.2f} um  {core:10.1f} um2")
    print(f"  {'die':<26} {die_width:.2f} x {die_height:.2f} um, aspect {die_width / die_height:.2f}:1")

    failed = 0
    for name, value, target, tolerance, text in (
            ("utilization", utilization, floorplan.TARGET_UTILIZATION, floorplan.UTILIZATION_TOLERANCE,
             f"{100 * utilization:.1f}% ({used:.1f} / {core:.1f} um2), target "
             f"{100 * floorplan.TARGET_UTILIZATION:.0f}% +- {100 * floorplan.UTILIZATION_TOLERANCE:.0f}"),
            ("core aspect", aspect, floorplan.TARGET_ASPECT, floorplan.ASPECT_TOLERANCE,
             f"{aspect:.3f}:1, target {floorplan.TARGET_ASPECT:.0f}:1 +- {floorplan.ASPECT_TOLERANCE}")):
        passed = abs(value - target) <= tolerance
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<12} {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
