#!/usr/bin/env python3
# ============================================================================
# check_slack.py : placed slack against the open-items list
# ============================================================================
"""Fail on negative placed slack unless signoff/pending lists it with a bound.

A miss is listed as a project row (key without a colon):

    placed_setup_slack  limit -34 ps; reason ...
    placed_hold_slack   limit -5 ps; reason ...

The measured slack must not be worse than the row's limit, and a row whose
slack is met must be removed.
"""
import argparse
import re
import sys
from pathlib import Path

PATTERNS = {
    "placed_setup_slack": re.compile(r"^wns max (-?[0-9.]+)\s*$"),
    "placed_hold_slack": re.compile(r"^worst slack min (-?[0-9.]+)\s*$"),
}
LIMIT = re.compile(r"\blimit (-?[0-9.]+) ps\b")


def read_report(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        for key, pattern in PATTERNS.items():
            match = pattern.match(line.strip())
            if match and key not in found:
                found[key] = float(match.group(1))
    return found


def read_pending(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] in PATTERNS:
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="placed timing report (report_wns and report_worst_slack lines)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    slacks = read_report(args.report)
    rows = read_pending(args.pending)
    failures = 0

    for key in PATTERNS:
        if key not in slacks:
            print(f"FAIL {key}: no figure in {args.report}")
            failures += 1
            continue
        slack = slacks[key]
        row = rows.get(key)
        if slack >= 0:
            if row is not None:
                print(f"FAIL {key}: {slack:.1f} ps is met, remove its pending row")
                failures += 1
            else:
                print(f"ok   {key}: {slack:.1f} ps")
            continue
        limit = LIMIT.search(row) if row is not None else None
        if limit is None:
            print(f"FAIL {key}: {slack:.1f} ps and no pending row with 'limit N ps'")
            failures += 1
        elif slack < float(limit.group(1)):
            print(f"FAIL {key}: {slack:.1f} ps is worse than the listed limit {limit.group(1)} ps")
            failures += 1
        else:
            print(f"open {key}: {slack:.1f} ps, listed with limit {limit.group(1)} ps")

    print(f"slack check: {len(PATTERNS) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
