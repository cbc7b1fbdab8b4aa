#!/usr/bin/env python3
# ============================================================================
# handoff_known.py : model check result against the known model misses
# ============================================================================

import argparse
import re
import sys

FAIL_LINE = re.compile(r"^FAIL  (\S+) (setup|hold) at (ss|ff): model (-?[\d.]+) ps, flat (-?[\d.]+) ps$")
SUMMARY = re.compile(r"^handoff-check: (\d+ failures, tolerance|every data port of both models within)")


def read_known(path):
    known = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 3)
            if len(fields) < 4 or fields[1] not in ("setup", "hold") or fields[2] not in ("ss", "ff"):
                sys.exit(f"handoff-known: {path}:{number}: want 'port check corner reason'")
            known[tuple(fields[:3])] = fields[3]
    return known


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--known", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the model check")
    args = parser.parse_args()

    known = read_known(args.known)
    failed = {}
    summary = False
    with open(args.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = FAIL_LINE.match(line)
            if match:
                failed[match.group(1, 2, 3)] = (float(match.group(4)), float(match.group(5)))
            elif line.startswith("FAIL"):
                sys.exit(f"handoff-known: unparsed failure line: {line}")
            if SUMMARY.match(line):
                summary = True

    # A check that stopped early has no summary line
    if not summary:
        sys.exit("handoff-known: the model check ended without its summary line")
    if args.status != 0 and not failed:
        sys.exit(f"handoff-known: the model check failed (status {args.status}) without a port failure")

    problems = []
    for key, (model, flat) in sorted(failed.items()):
        if key in known:
            print(f"KNOWN  {' '.join(key)}: model {model:.1f} ps, flat {flat:.1f} ps ({known[key]})")
        else:
            problems.append(f"unlisted failure {' '.join(key)}: model {model:.1f} ps, flat {flat:.1f} ps")
    for key in sorted(known):
        if key not in failed:
            problems.append(f"listed miss {' '.join(key)} no longer fails; remove it from the list")

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        sys.exit(1)
    print(f"handoff-known: {len(failed)} failures, each a listed miss")


if __name__ == "__main__":
    main()
