#!/usr/bin/env python3
# ============================================================================
# scan_map.py : testbench map of the scan chain view
# ============================================================================
"""Read the scan chain view and write the include of scan_capture_tb.sv.

The include holds the chain lengths, inversions, clocks and flop names, a
task that forces every macro output, and, for the predicting run only
(CAPTURE_PREDICT), tasks that force and release every chained flop's SI and
read its QN by instance name. The simulator runs several hundred times
slower once a flop pin can be forced, so the loading run is built without
them.
"""
import argparse
import sys
from pathlib import Path


class ViewError(Exception):
    pass


def read_view(path):
    header = {}
    chains = []
    macros = []
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if chain is None:
            if words[0] in ("design", "netlist", "chains", "flops") and len(words) == 2:
                header[words[0]] = words[1]
            elif words[0] == "scan_en" and len(words) == 3:
                header["scan_en"] = words[1:]
            elif words[0] == "chain" and len(words) == 2:
                chain = {"index": int(words[1]), "flops": []}
                if chain["index"] != len(chains):
                    raise ViewError(f"{where}: chain {words[1]} out of order")
            elif words[:2] == ["nonscan", "flop"] and len(words) == 4:
                pass
            elif words[:2] == ["nonscan", "macro"] and len(words) == 5:
                macros.append((words[3], words[4]))
            else:
                raise ViewError(f"{where}: unexpected line: {line.strip()}")
            continue
        if words[0] in ("scan_in", "scan_out", "length", "out_invert") and len(words) == 2:
            chain[words[0]] = words[1]
        elif words[0] == "clock" and len(words) == 3:
            chain["clock"] = words[1:]
        elif words[0] == "flop" and len(words) == 5:
            position, invert = int(words[1]), words[2]
            if position != len(chain["flops"]) or invert not in ("0", "1"):
                raise ViewError(f"{where}: bad flop line: {line.strip()}")
            chain["flops"].append((words[4], int(invert)))
        elif words == ["end"]:
            missing = {"scan_in", "scan_out", "clock", "length", "out_invert"} - chain.keys()
            if missing:
                raise ViewError(f"{where}: chain {chain['index']} lacks {sorted(missing)}")
            if int(chain["length"]) != len(chain["flops"]) or not chain["flops"]:
                raise ViewError(f"{where}: chain {chain['index']} length {chain['length']}, "
                                f"{len(chain['flops'])} flops listed")
            chains.append(chain)
            chain = None
        else:
            raise ViewError(f"{where}: unexpected line: {line.strip()}")
    if chain is not None:
        raise ViewError(f"{path}: chain {chain['index']} has no end")
    if not chains or int(header.get("chains", -1)) != len(chains):
        raise ViewError(f"{path}: header gives {header.get('chains')} chains, {len(chains)} found")
    if int(header.get("flops", -1)) != sum(len(chain["flops"]) for chain in chains):
        raise ViewError(f"{path}: flop count in the header does not match")
    if header.get("scan_en") != ["scan_en", "1"]:
        raise ViewError(f"{path}: scan enable must be scan_en, active high")
    return chains, macros


def escaped(name):
    return "\\" + name + " "


def write_map(path, chains, macros):
    longest = max(len(chain["flops"]) for chain in chains)
    lines = [
        f"localparam int CHAINS     = {len(chains)};",
        f"localparam int MAX_LENGTH = {longest};",
        f"localparam int MACROS     = {max(len(macros), 1)};",
        "",
        "int         chain_length     [CHAINS];",
        "string      chain_port_in    [CHAINS];",
        "string      chain_port_out   [CHAINS];",
        "string      chain_clock      [CHAINS];",
        "string      chain_edge       [CHAINS];",
        "bit         chain_out_invert [CHAINS];",
        "bit         stage_invert     [CHAINS][MAX_LENGTH];",
        "string      flop_name        [CHAINS][MAX_LENGTH];",
        "bit         load_state       [CHAINS][MAX_LENGTH];",
        "logic       predicted_state  [CHAINS][MAX_LENGTH];",
        "bit [255:0] macro_value      [MACROS];",
        "",
        "function automatic void read_map();",
    ]
    for chain in chains:
        index = chain["index"]
        lines += [
            f"  chain_length[{index}] = {len(chain['flops'])};",
            f"  chain_port_in[{index}] = \"{chain['scan_in']}\";",
            f"  chain_port_out[{index}] = \"{chain['scan_out']}\";",
            f"  chain_clock[{index}] = \"{chain['clock'][0]}\";",
            f"  chain_edge[{index}] = \"{chain['clock'][1]}\";",
            f"  chain_out_invert[{index}] = 1'b{chain['out_invert']};",
        ]
        for position, (name, invert) in enumerate(chain["flops"]):
            lines.append(f"  stage_invert[{index}][{position}] = 1'b{invert}; "
                         f"flop_name[{index}][{position}] = \"{name}\";")
    lines += ["endfunction", ""]

    lines.append("`ifdef CAPTURE_PREDICT")
    for task, action in (("hold_chain", "force"), ("free_chain", "release"), ("read_chain", "read")):
        lines += [f"task {task}(input int chain);", "  case (chain)"]
        for chain in chains:
            index = chain["index"]
            lines.append(f"    {index}: begin")
            for position, (name, _) in enumerate(chain["flops"]):
                flop = f"dut.{escaped(name)}"
                if action == "force":
                    lines.append(f"      force {flop}.SI = load_state[{index}][{position}];")
                elif action == "release":
                    lines.append(f"      release {flop}.SI;")
                else:
                    lines.append(f"      predicted_state[{index}][{position}] = ~{flop}.QN;")
            lines.append("    end")
        lines += ["    default: $fatal(1, \"capture: no chain %0d\", chain);", "  endcase", "endtask", ""]

    lines.append("`endif")
    lines.append("")
    lines.append("task hold_macros();")
    for number, (name, pin) in enumerate(macros):
        lines.append(f"  force dut.{escaped(name)}.{pin} = macro_value[{number}];")
    lines += ["endtask", ""]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        chains, macros = read_view(args.view)
    except (ViewError, ValueError) as error:
        print(f"scan map: ERROR {error}", file=sys.stderr)
        return 1
    write_map(args.out, chains, macros)
    print(f"scan map: {len(chains)} chains, {sum(len(c['flops']) for c in chains)} flops, "
          f"{len(macros)} macro outputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
