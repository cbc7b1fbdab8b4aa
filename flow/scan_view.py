#!/usr/bin/env python3
# ============================================================================
# scan_view.py : scan chain description from the routed netlist
# ============================================================================
"""Trace every scan chain of the routed netlist and write the chain view.

Each chain is followed backwards from its scan output port, through buffers
and inverters and from each flop's SI to the QN of the flop before it, until
its scan input port is reached. A chain that ends anywhere else, a flop met
twice, a scan flop outside every chain or a clock that cannot be traced to a
port is an error, and no view is written.
"""
import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_\w+$")
PASS_CELL = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC)\w*_ASAP7_75t_\w+$")
MAX_DEPTH = 64


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Pin directions from the LEF views
# ----------------------------------------------------------------------------

def read_directions(paths):
    outputs = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin = None
                outputs.setdefault(macro, set())
            elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                if words[1] == "OUTPUT":
                    outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not outputs:
        raise TraceError("no cell found in the LEF files")
    return outputs, blocks


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def unescape(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise TraceError(f"{path}: no module")
    top, body = module.group(1), module.group(3)

    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.replace(",", " ").split():
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    instances = {}
    statement = re.compile(r"(\\\S+\s|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
    for match in statement.finditer(body):
        cell, name, connections = match.group(1).strip(), unescape(match.group(2)), match.group(3)
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections, re.S):
            pins[pin] = [unescape(item.strip() + " ") if item.strip().startswith("\\") else item.strip()
                         for item in net.strip("{}").split(",") if item.strip()]
        instances[name] = (cell, pins)
    if not instances:
        raise TraceError(f"{path}: no instance")

    assigns = re.findall(r"\bassign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]']+)\s*;", body)
    return top, ports, instances, assigns


class Netlist:
    def __init__(self, path, outputs, blocks):
        self.outputs = outputs
        self.blocks = blocks
        self.top, self.ports, self.instances, assigns = read_netlist(path)
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                raise TraceError(f"instance {name}: cell {cell} is in no LEF file")
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if pin in outputs[cell]:
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for target, source in assigns:
            self.drivers.setdefault(unescape(target), []).append(("assign", unescape(source)))

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        if not nets or len(nets) != 1:
            raise TraceError(f"instance {name}: pin {pin} is not connected to one net")
        return nets[0]

    def driver(self, net):
        found = self.drivers.get(net, [])
        if self.ports.get(net) == "input":
            if found:
                raise TraceError(f"net {net}: input port with another driver")
            return ("port", net)
        if len(found) != 1:
            raise TraceError(f"net {net}: {len(found)} drivers")
        return found[0]


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Walks back through buffers, inverters and assigns. Returns the driver that
# ends the walk and the number of inversions passed.
def back_through_buffers(netlist, net):
    inversions = 0
    for _ in range(MAX_DEPTH):
        name, pin = netlist.driver(net)
        if name == "port":
            return name, pin, inversions
        if name == "assign":
            net = pin
            continue
        cell = netlist.cell(name)
        if PASS_CELL.match(cell):
            net = netlist.net(name, "A")
        elif INVERTER.match(cell):
            net = netlist.net(name, "A")
            inversions += 1
        else:
            return name, pin, inversions
    raise TraceError(f"net {net}: more than {MAX_DEPTH} buffers")


def trace_clock(netlist, flop):
    net = netlist.net(flop, "CLK")
    inversions = 0
    for _ in range(MAX_DEPTH):
        name, pin, passed = back_through_buffers(netlist, net)
        inversions += passed
        if name == "port":
            return pin, inversions
        if CLOCK_GATE.match(netlist.cell(name)) and pin == "GCLK":
            net = netlist.net(name, "CLK")
            continue
        raise TraceError(f"flop {flop}: clock driven by {netlist.cell(name)} {name}/{pin}")
    raise TraceError(f"flop {flop}: clock deeper than {MAX_DEPTH} gates")


def trace_chain(netlist, index, scan_in, scan_out):
    if netlist.ports.get(scan_out) != "output" or netlist.ports.get(scan_in) != "input":
        raise TraceError(f"chain {index}: no ports {scan_in} and {scan_out}")
    flops = []
    seen = set()
    name, pin, out_invert = back_through_buffers(netlist, scan_out)
    net = None
    while True:
        if name == "port":
            if pin != scan_in:
                raise TraceError(f"chain {index}: reaches port {pin}, not {scan_in}")
            break
        cell = netlist.cell(name)
        if not SCAN_FLOP.match(cell) or pin != "QN":
            raise TraceError(f"chain {index}: after {len(flops)} flops from {scan_out}, "
                             f"the scan path is driven by {cell} {name}/{pin}")
        if name in seen:
            raise TraceError(f"chain {index}: flop {name} met twice")
        seen.add(name)
        if netlist.instances[name][1].get("SE") is None:
            raise TraceError(f"chain {index}: flop {name} has no scan enable")
        net = netlist.net(name, "SI")
        previous, previous_pin, inversions = back_through_buffers(netlist, net)
        # The stage from the previous state to this flop's state: the previous
        # flop's QN, when there is one, and the inverters on the way.
        stage = inversions + (0 if previous == "port" else 1)
        flops.append((name, cell, stage % 2))
        name, pin = previous, previous_pin
    flops.reverse()
    # out_invert counts the last flop's QN too
    return flops, (out_invert + 1) % 2


def clock_of(netlist, index, flops):
    clocks = set()
    for name, cell, _ in flops:
        port, inversions = trace_clock(netlist, name)
        edge = SCAN_FLOP.match(cell).group(1)
        rising = (edge == "H") == (inversions % 2 == 0)
        clocks.add((port, "rising" if rising else "falling"))
    if len(clocks) != 1:
        raise TraceError(f"chain {index}: flops on {len(clocks)} clocks: {sorted(clocks)}")
    return clocks.pop()


# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

def write_view(path, netlist, source, chains, unchained, macros):
    total = sum(len(chain["flops"]) for chain in chains)
    lines = [
        "# Generated by 'make handoff-views' from the routed netlist. Do not edit.",
        "# scan chain view, format 1",
        f"design    {netlist.top}",
        f"netlist   {source}",
        f"scan_en   scan_en 1",
        f"chains    {len(chains)}",
        f"flops     {total}",
        "",
    ]
    for chain in chains:
        lines += [
            f"chain {chain['index']}",
            f"  scan_in     {chain['scan_in']}",
            f"  scan_out    {chain['scan_out']}",
            f"  clock       {chain['clock'][0]} {chain['clock'][1]}",
            f"  length      {len(chain['flops'])}",
        ]
        for position, (name, cell, invert) in enumerate(chain["flops"]):
            lines.append(f"  flop {position:5d}  {invert}  {cell:24s}  {name}")
        lines += [f"  out_invert  {chain['out_invert']}", "end", ""]
    for name, cell in unchained:
        lines.append(f"nonscan  flop   {cell:24s}  {name}")
    for name, cell, pin in macros:
        lines.append(f"nonscan  macro  {cell:24s}  {name}  {pin}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, *read_directions(args.lef))
        chains = []
        for index in range(args.chains):
            scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
            try:
                flops, out_invert = trace_chain(netlist, index, scan_in, scan_out)
                if not flops:
                    raise TraceError("no flop")
                clock = clock_of(netlist, index, flops)
            except TraceError as error:
                raise TraceError(f"chain {index}: {error}".replace(f": chain {index}:", ":"))
            chains.append({"index": index, "scan_in": scan_in, "scan_out": scan_out,
                           "clock": clock, "flops": flops, "out_invert": out_invert})

        # Every scan flop in exactly one chain
        chained = {}
        for chain in chains:
            for name, _, _ in chain["flops"]:
                if name in chained:
                    raise TraceError(f"flop {name} is in chains {chained[name]} and {chain['index']}")
                chained[name] = chain["index"]
        unchained = []
        macros = []
        for name, (cell, pins) in sorted(netlist.instances.items()):
            if SCAN_FLOP.match(cell) and name not in chained:
                raise TraceError(f"scan flop {name} is in no chain")
            if SEQUENTIAL.match(cell) and not SCAN_FLOP.match(cell):
                unchained.append((name, cell))
            if cell in netlist.blocks:
                for pin in sorted({re.sub(r"\[\d+\]$", "", pin) for pin in netlist.outputs[cell]}):
                    macros.append((name, cell, pin))
    except TraceError as error:
        print(f"scan view: ERROR {error}", file=sys.stderr)
        return 1

    write_view(args.out, netlist, Path(args.netlist).name, chains, unchained, macros)
    total = sum(len(chain["flops"]) for chain in chains)
    print(f"scan view: {len(chains)} chains, {total} flops, "
          f"{len(unchained)} flops and {len(macros)} macros outside the chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
