#!/usr/bin/env python3
# ============================================================================
# hold_drift.py : hold slack lost between the repair's view and sign-off's
# ============================================================================
"""Compare fast-corner hold slack by endpoint in two reports of hold_drift.tcl.

The first report is the view of the repair after global route, the second
that of the routed block as sign-off times it. Endpoints in both are matched
by name, and the loss from the first to the second is summarised.
"""
import argparse
import re
import statistics
import sys
from pathlib import Path

HEADER = "== Hold endpoints, fast corner, view "
ROW = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def read(path):
    text = Path(path).read_text().splitlines()
    if not any(line.startswith(HEADER) for line in text):
        raise SystemExit(f"hold drift: no report section in {path}")
    slacks = {}
    for line in text:
        match = ROW.match(line.strip())
        if match:
            slacks[match.group(1)] = float(match.group(4))
    if not slacks:
        raise SystemExit(f"hold drift: no endpoint rows in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("repair", help="report of the repair's view")
    parser.add_argument("routed", help="report of the routed view")
    parser.add_argument("--below", type=float, default=20.0,
                        help="judge endpoints whose repair-view slack is below this, in ps")
    args = parser.parse_args()

    repair = read(args.repair)
    routed = read(args.routed)
    pairs = [(routed[name] - repair[name], name, repair[name], routed[name])
             for name in repair if name in routed and repair[name] < args.below]
    missing = [name for name in repair if repair[name] < args.below and name not in routed]
    if not pairs:
        raise SystemExit("hold drift: no endpoint in both reports")
    if missing:
        print(f"hold drift: {len(missing)} endpoints below {args.below} ps in the repair view have no routed "
              f"row (routed slack above the routed report's bound), first {missing[0]}")
    losses = sorted(pair[0] for pair in pairs)
    print(f"hold drift: {len(pairs)} endpoints under {args.below} ps in the repair view")
    print(f"hold drift: loss to sign-off's view, worst {-losses[0]:.2f} ps, 1st percentile "
          f"{-losses[len(losses) // 100]:.2f} ps, median {-statistics.median(losses):.2f} ps")
    for loss, name, before, after in sorted(pairs)[:10]:
        print(f"  {name}  {before:.2f} -> {after:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
