#!/usr/bin/env python3
# ============================================================================
# scan_fault.py : routed netlist copy with one broken scan chain
# ============================================================================
"""Write a copy of the routed netlist with one scan chain broken.

swap: the flops at POSITION and POSITION + 1 of CHAIN trade places in the
chain (A, B, C, D becomes A, C, B, D) by exchanging SI connections, so
their functional wiring stays as it was.
cut: the SI of the flop at POSITION is tied to 0.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_map import ViewError, read_view  # noqa: E402


def si_span(text, name):
    start = text.find("\\" + name + " ")
    if start < 0 or text.find("\\" + name + " ", start + 1) >= 0:
        raise ViewError(f"instance {name} not found once in the netlist")
    end = text.index(";", start)
    match = re.search(r"\.SI\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)", text[start:end])
    if not match:
        raise ViewError(f"instance {name} has no SI connection")
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=("swap", "cut"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        chains, _ = read_view(args.view)
        if not 0 <= args.chain < len(chains):
            raise ViewError(f"no chain {args.chain}")
        flops = [name for name, _ in chains[args.chain]["flops"]]
        text = Path(args.netlist).read_text()
        if args.mode == "swap":
            if not 0 <= args.position < len(flops) - 2:
                raise ViewError(f"position {args.position}: a swap needs two flops behind it")
            b, c, d = flops[args.position:args.position + 3]
            new_net = {c: si_span(text, b)[2], b: si_span(text, d)[2], d: si_span(text, c)[2]}
        else:
            if not 0 <= args.position < len(flops):
                raise ViewError(f"no position {args.position}")
            new_net = {flops[args.position]: "1'b0"}
        # Edits from the end keep the earlier offsets valid
        spans = sorted(((si_span(text, name), net) for name, net in new_net.items()), reverse=True)
        for (start, end, _), net in spans:
            text = text[:start] + net + text[end:]
    except ViewError as error:
        print(f"scan fault: ERROR {error}", file=sys.stderr)
        return 1

    Path(args.out).write_text(text)
    names = ", ".join(new_net)
    print(f"scan fault: {args.mode} in chain {args.chain} at position {args.position}: SI of {names} rewired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
