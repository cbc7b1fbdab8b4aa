#!/usr/bin/env python3
# ============================================================================
# check_fanout.py : fanout report sections and register groups
# ============================================================================
"""Check a fanout report and sum its registers by group.

Every section must be present and every register row must parse, and the
row count must equal the count the report gives. Each --group LABEL=PATTERN
(a glob on the register name, escapes removed) must match at least one row.
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

SETUP = re.compile(r"^== Setup at the slow corner, (placed|routed)$")
TABLE = re.compile(r"^== Registers by fanout, (placed|routed) setup slack at the slow corner \(ps\)$")
LISTED = re.compile(r"^== Registers listed: (\d+) ")
PATTERNS = re.compile(r"^== Registers by pattern$")
WNS = re.compile(r"^wns max (-?[0-9.]+)$")
TNS = re.compile(r"^tns max (-?[0-9.]+)$")
ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)\s+(-?[0-9.]+|untimed)$")


def fail(message):
    print(f"check_fanout: {message}")
    sys.exit(1)


def read_report(path):
    lines = Path(path).read_text().splitlines()
    marks = {}
    for index, line in enumerate(lines):
        for key, pattern in (("setup", SETUP), ("table", TABLE), ("listed", LISTED),
                             ("patterns", PATTERNS)):
            if pattern.match(line):
                marks[key] = index
    for key in ("setup", "table", "listed", "patterns"):
        if key not in marks:
            fail(f"{path}: section '{key}' missing")
    if not marks["setup"] < marks["table"] < marks["listed"] < marks["patterns"]:
        fail(f"{path}: sections out of order")

    mode = SETUP.match(lines[marks["setup"]]).group(1)
    wns = tns = None
    for line in lines[marks["setup"] + 1:marks["table"]]:
        if WNS.match(line):
            wns = float(WNS.match(line).group(1))
        elif TNS.match(line):
            tns = float(TNS.match(line).group(1))
    if wns is None or tns is None:
        fail(f"{path}: no slow-corner WNS or TNS")

    # Header line, then rows up to the count line
    rows = []
    for line in lines[marks["table"] + 2:marks["listed"]]:
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            fail(f"{path}: unparsed row '{line}'")
        name, cell, loads, slack = match.groups()
        rows.append((name.replace("\\", ""), cell, int(loads),
                     None if slack == "untimed" else float(slack)))
    count = int(LISTED.match(lines[marks["listed"]]).group(1))
    if count != len(rows):
        fail(f"{path}: {len(rows)} rows against {count} listed")
    return mode, wns, tns, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=PATTERN")
    args = parser.parse_args()

    mode, wns, tns, rows = read_report(args.report)
    print(f"{mode}: {len(rows)} registers, slow-corner WNS {wns:.1f} ps, TNS {tns:.1f} ps")

    print(f"{'group':<16} {'registers':>9} {'fanout':>9} {'worst slack':>11}")
    for group in args.group:
        if "=" not in group:
            fail(f"group '{group}' is not LABEL=PATTERN")
        label, pattern = group.split("=", 1)
        members = [row for row in rows if fnmatch.fnmatchcase(row[0], pattern)]
        if not members:
            fail(f"group {label}: pattern {pattern} matches no listed register")
        loads = [row[2] for row in members]
        slacks = [row[3] for row in members if row[3] is not None]
        span = f"{min(loads)}" if min(loads) == max(loads) else f"{min(loads)}-{max(loads)}"
        worst = f"{min(slacks):.1f}" if slacks else "untimed"
        print(f"{label:<16} {len(members):>9} {span:>9} {worst:>11}")


if __name__ == "__main__":
    main()
