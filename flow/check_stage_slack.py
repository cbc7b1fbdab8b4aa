#!/usr/bin/env python3
# ============================================================================
# check_stage_slack.py : weight pipeline stage slack balance
# ============================================================================
"""Hold the worst setup slack of every weight stage within a share of the period.

The input is the log of the stage slack report, one row for each stage and
lane. A stage's slack is its worst over the lanes, and the largest and the
smallest stage slack may differ by at most the share of the period. With
--table the figures are also written as a reStructuredText table, but only
when every stage and lane was read.
"""
import argparse
import re
import sys
import textwrap
from pathlib import Path

HEADER = "== Weight pipeline setup slack"
COLUMNS = re.compile(r"^stage\s+lane\s+registers\s+slack\s+endpoint$")
ROW = re.compile(r"^(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$")
UNASSIGNED = re.compile(r"^unassigned registers (\d+)$")

# The timer's warnings can land inside the table, so they are passed over.
MESSAGE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\]")


def read_log(path):
    rows = {}
    unassigned = None
    problems = []
    inside = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith(HEADER):
            inside = True
            continue
        match = UNASSIGNED.match(text)
        if match:
            unassigned = int(match.group(1))
            inside = False
            continue
        if not inside or not text or COLUMNS.match(text) or MESSAGE.match(text):
            continue
        match = ROW.match(text)
        if not match:
            problems.append(f"line {number} is not a stage row: {text}")
            continue
        stage, lane, registers = (int(value) for value in match.group(1, 2, 3))
        if (stage, lane) in rows:
            problems.append(f"line {number} repeats stage {stage} lane {lane}")
        rows[(stage, lane)] = (registers, match.group(4), match.group(5))
    return rows, unassigned, problems


def stage_figures(rows, stages, lanes):
    """Lane slacks, register count and worst lane of every stage."""
    figures = {}
    problems = []
    for stage in range(1, stages + 1):
        slacks = {}
        registers = 0
        for lane in range(lanes):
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
            slacks[lane] = (slack, endpoint)
        if slacks:
            lane = min(slacks, key=lambda key: slacks[key][0])
            figures[stage] = {
                "registers": registers,
                "slacks": slacks,
                "worst": slacks[lane][0],
                "lane": lane,
                "endpoint": slacks[lane][1],
            }
    extra = sorted(key for key in rows if not (1 <= key[0] <= stages and 0 <= key[1] < lanes))
    for stage, lane in extra:
        problems.append(f"row for stage {stage} lane {lane}, outside {stages} stages and {lanes} lanes")
    return figures, problems


def simple_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in body] + [rule]


def write_table(path, figures, spread, arguments):
    limit = arguments.share * arguments.period
    low = min(figures, key=lambda stage: figures[stage]["worst"])
    high = max(figures, key=lambda stage: figures[stage]["worst"])
    lanes = range(arguments.lanes)

    header = ["Stage", "Registers", "Worst"] + [f"Lane {lane}" for lane in lanes] + ["Worst endpoint"]
    body = []
    for stage in sorted(figures):
        figure = figures[stage]
        body.append([str(stage), str(figure["registers"]), f"{figure['worst']:.1f}"]
                    + [f"{figure['slacks'][lane][0]:.1f}" for lane in lanes]
                    + [f"``{figure['endpoint']}``"])

    verdict = "The requirement is met." if spread <= limit else "The requirement is not met."
    title = "Weight pipeline stage slack"
    introduction = (
        "The table gives the worst setup slack at SS into each stage of the weight pipeline, in ps, "
        f"on the routed layout of commit {arguments.commit} (run {arguments.run}) with its extracted "
        "parasitics and propagated clocks. A stage's slack is the worst over its lanes, and its "
        "endpoint is that of the worst lane."
    )
    summary = (
        f"The spread of the stage slack is {spread:.1f} ps, from stage {high} at "
        f"{figures[high]['worst']:.1f} ps to stage {low} at {figures[low]['worst']:.1f} ps. "
        f"The limit is {limit:.1f} ps, {100 * arguments.share:.0f}% of the {arguments.period} ps "
        f"period. {verdict}"
    )
    lines = [
        ".. Generated by flow/check_stage_slack.py; edit the flow, not this file.",
        f"   Command: {arguments.command}",
        f"   Layout: commit {arguments.commit}, run {arguments.run}",
        f"   Log: {arguments.log}",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        textwrap.fill(introduction, 78),
        "",
        *simple_table(header, body),
        "",
        textwrap.fill(summary, 78),
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="log of the stage slack report")
    parser.add_argument("--period", type=float, required=True, help="clock period in ps")
    parser.add_argument("--share", type=float, default=0.15, help="largest spread, as a fraction of the period")
    parser.add_argument("--stages", type=int, default=9)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--commit", help="commit of the layout, for the table")
    parser.add_argument("--run", help="run that made the layout, for the table")
    parser.add_argument("--command", help="command that wrote the table")
    arguments = parser.parse_args()
    if arguments.table:
        missing = [name for name in ("commit", "run", "command") if not getattr(arguments, name)]
        if missing:
            parser.error("--table needs " + ", ".join(f"--{name}" for name in missing))

    try:
        rows, unassigned, problems = read_log(arguments.log)
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL  stage slack: cannot read {arguments.log}: {error}")
        return 1

    if unassigned is None:
        problems.append("no count of unassigned registers, so the report did not finish")
    elif unassigned:
        problems.append(f"{unassigned} weight pipeline registers have no stage")

    figures, missing = stage_figures(rows, arguments.stages, arguments.lanes)
    problems += missing
    for stage, figure in sorted(figures.items()):
        print(f"stage {stage}  {figure['registers']:4d} registers  worst {figure['worst']:7.1f} ps  "
              f"lane {figure['lane']}  {figure['endpoint']}")

    if problems:
        for problem in problems:
            print(f"FAIL  stage slack: {problem}")
        if arguments.table:
            print(f"FAIL  stage slack: {arguments.table} not written")
        return 1

    limit = arguments.share * arguments.period
    low = min(figures, key=lambda stage: figures[stage]["worst"])
    high = max(figures, key=lambda stage: figures[stage]["worst"])
    spread = figures[high]["worst"] - figures[low]["worst"]
    passed = spread <= limit
    print(f"{'PASS' if passed else 'FAIL'}  stage slack spread {spread:.1f} ps "
          f"(stage {high} {figures[high]['worst']:.1f}, stage {low} {figures[low]['worst']:.1f}), "
          f"limit {limit:.1f} ps ({100 * arguments.share:.0f}% of {arguments.period} ps)")

    # A failing spread is still tabled, so the table shows the miss.
    if arguments.table:
        write_table(arguments.table, figures, spread, arguments)
        print(f"wrote {arguments.table}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
