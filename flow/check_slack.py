#!/usr/bin/env python3
# ============================================================================
# check_slack.py : stage slack against the open-items list
# ============================================================================
"""Fail on negative stage slack unless signoff/pending lists it with a bound.

A miss is listed as a project row (key without a colon), named after the
stage given by --stage:

    placed_setup_slack  limit -34 ps; reason ...
    routed_hold_slack   limit -5 ps; reason ...

The measured slack must not be worse than the row's limit, and a row whose
slack is met must be removed.
"""
import argparse
import re
import sys
from pathlib import Path

PATTERNS = {
    "setup_slack": re.compile(r"^(?:wns|worst slack) max (-?[0-9.]+)\s*$"),
    "hold_slack": re.compile(r"^worst slack min (-?[0-9.]+)\s*$"),
}
LIMIT = re.compile(r"\blimit (-?[0-9.]+) ps\b")


def read_report(path, stage):
    found = {}
    for line in Path(path).read_text().splitlines():
        for key, pattern in PATTERNS.items():
            match = pattern.match(line.strip())
            if match and f"{stage}_{key}" not in found:
                found[f"{stage}_{key}"] = float(match.group(1))
    return found


def read_reports(paths, stage):
    """Worst figure over the reports; each report must give every figure."""
    worst = {}
    for path in paths:
        found = read_report(path, stage)
        for key in PATTERNS:
            name = f"{stage}_{key}"
            if name not in found:
                worst[name] = None
            elif worst.get(name, 0.0) is not None:
                worst[name] = min(found[name], worst.get(name, found[name]))
    return {name: value for name, value in worst.items() if value is not None}


def read_pending(path, keys):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] in keys:
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="timing reports (report_wns or report_worst_slack lines)")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", default="placed", help="prefix of the pending keys")
    args = parser.parse_args()

    keys = [f"{args.stage}_{key}" for key in PATTERNS]
    slacks = read_reports(args.reports, args.stage)
    rows = read_pending(args.pending, keys)
    failures = 0

    for key in keys:
        if key not in slacks:
            print(f"FAIL {key}: no figure in one of {', '.join(args.reports)}")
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

    print(f"slack check: {len(keys) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
