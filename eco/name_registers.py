#!/usr/bin/env python3
# ============================================================================
# name_registers.py : RTL names for the spare flops of a change
# ============================================================================
"""Copy a routed netlist with each listed spare flop renamed to its RTL register.

The layout keeps the spare names. Only the copy read by the equivalence
check is renamed, so that it can pair the registers by name.
"""
import argparse
import re
import sys


def read_map(path):
    names = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"name_registers: {path}:{number}: expected a spare and a register")
        names[fields[0]] = fields[1]
    if not names:
        sys.exit(f"name_registers: {path} lists no register")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="lines of 'spare register'")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = read_map(args.map)
    text = open(args.netlist).read()
    for spare, register in names.items():
        pattern = re.compile(r"^(\s*SDFH\w+\s+)" + re.escape(spare) + r"(\s+\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register}$_DFF_P_ {match.group(2)}", text)
        if count != 1:
            sys.exit(f"name_registers: spare flop {spare} found {count} times in {args.netlist}")
    open(args.out, "w").write(text)
    print(f"name_registers: {len(names)} spare flops renamed")


if __name__ == "__main__":
    main()
