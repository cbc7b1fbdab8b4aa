#!/usr/bin/env python3
# ============================================================================
# check_slack.py : stage slack against its allowed misses
# ============================================================================
"""Fail on negative stage slack beyond the limit this check allows.

Each allowed miss is listed in LIMITS below with its limit and reason. The
measured slack must not be worse than its limit, and a limit whose slack is
met must be removed. Several reports (one a corner) give the worst figure.
"""
import argparse
import re
import sys
from pathlib import Path

PATTERNS = {
    "setup_slack": re.compile(r"^(?:wns|worst slack) max (-?[0-9.]+)\s*$"),
    "hold_slack": re.compile(r"^worst slack min (-?[0-9.]+)\s*$"),
}

# Allowed misses, in ps
LIMITS = {
    "placed_setup_slack": (
        -85.0,
        "before the repair that follows the clock tree, long nets are not yet buffered and the worst "
        "placed paths miss by up to 13% of the period (-30.6 ps in run r10, -81.3 ps on a bank add "
        "stage in run r16, with spare cells); the repair closes them (+19.5 ps routed in run r16)",
    ),
}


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="timing reports (report_wns or report_worst_slack lines)")
    parser.add_argument("--stage", default="placed", help="stage, the prefix of the figures' names")
    args = parser.parse_args()

    keys = [f"{args.stage}_{key}" for key in PATTERNS]
    slacks = read_reports(args.reports, args.stage)
    failures = 0

    for key in keys:
        if key not in slacks:
            print(f"FAIL {key}: no figure in one of {', '.join(args.reports)}")
            failures += 1
            continue
        slack = slacks[key]
        limit = LIMITS.get(key)
        if slack >= 0:
            if limit is not None:
                print(f"FAIL {key}: {slack:.1f} ps is met, remove its limit")
                failures += 1
            else:
                print(f"ok   {key}: {slack:.1f} ps")
            continue
        if limit is None:
            print(f"FAIL {key}: {slack:.1f} ps and no limit allows a miss")
            failures += 1
        elif slack < limit[0]:
            print(f"FAIL {key}: {slack:.1f} ps is worse than the limit {limit[0]:.1f} ps")
            failures += 1
        else:
            print(f"open {key}: {slack:.1f} ps, allowed down to {limit[0]:.1f} ps: {limit[1]}")

    print(f"slack check: {len(keys) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
