#!/usr/bin/env python3
# ============================================================================
# check_stage_slack.py : weight pipeline stage slack balance
# ============================================================================
"""Hold the worst setup slack of every weight stage within a share of the period.

The input is the log of the stage slack report, one row for each stage and
lane. A stage's slack is its worst over the lanes, and the largest and the
smallest stage slack may differ by at most the share of the period.
"""
import argparse
import re
import sys
from pathlib import Path

HEADER = "== Weight pipeline setup slack"
ROW = re.compile(r"^(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$")
UNASSIGNED = re.compile(r"^unassigned registers (\d+)$")


def read_log(path):
    rows = {}
    unassigned = None
    inside = False
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if text.startswith(HEADER):
            inside = True
            continue
        match = UNASSIGNED.match(text)
        if match:
            unassigned = int(match.group(1))
            inside = False
            continue
        match = ROW.match(text) if inside else None
        if match:
            stage, lane, registers = (int(value) for value in match.group(1, 2, 3))
            rows[(stage, lane)] = (registers, match.group(4), match.group(5))
    return rows, unassigned


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="log of the stage slack report")
    parser.add_argument("--period", type=float, required=True, help="clock period in ps")
    parser.add_argument("--share", type=float, default=0.15, help="largest spread, as a fraction of the period")
    parser.add_argument("--stages", type=int, default=9)
    parser.add_argument("--lanes", type=int, default=4)
    arguments = parser.parse_args()

    try:
        rows, unassigned = read_log(arguments.log)
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL  stage slack: cannot read {arguments.log}: {error}")
        return 1

    problems = []
    if unassigned is None:
        problems.append("no count of unassigned registers, so the report did not finish")
    elif unassigned:
        problems.append(f"{unassigned} weight pipeline registers have no stage")

    # Worst over the lanes
    worst = {}
    for stage in range(1, arguments.stages + 1):
        registers = 0
        for lane in range(arguments.lanes):
            row = rows.get((stage, lane))
            if row is None:
                problems.append(f"no row for stage {stage} lane {lane}")
                continue
            count, text, endpoint = row
            try:
                slack = float(text)
            except ValueError:
                problems.append(f"stage {stage} lane {lane} has no timed path ({text})")
                continue
            if count == 0:
                problems.append(f"stage {stage} lane {lane} has no registers")
            registers += count
            if stage not in worst or slack < worst[stage][0]:
                worst[stage] = (slack, lane, endpoint)
        if stage in worst:
            slack, lane, endpoint = worst[stage]
            print(f"stage {stage}  {registers:4d} registers  worst {slack:7.1f} ps  lane {lane}  {endpoint}")

    if problems:
        for problem in problems:
            print(f"FAIL  stage slack: {problem}")
        return 1

    limit = arguments.share * arguments.period
    slacks = [slack for slack, _, _ in worst.values()]
    spread = max(slacks) - min(slacks)
    low = min(worst, key=lambda stage: worst[stage][0])
    high = max(worst, key=lambda stage: worst[stage][0])
    passed = spread <= limit
    print(f"{'PASS' if passed else 'FAIL'}  stage slack spread {spread:.1f} ps "
          f"(stage {high} {worst[high][0]:.1f}, stage {low} {worst[low][0]:.1f}), "
          f"limit {limit:.1f} ps ({100 * arguments.share:.0f}% of {arguments.period} ps)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
