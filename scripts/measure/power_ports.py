#!/usr/bin/env python3
"""Toggles at the tiles' ports in a power run."""

import argparse
import re
import sys

OUTPUTS = ("acol_n_o", "acol_s_o", "arow_e_o", "arow_w_o", "en_w_o", "sh_e_o", "sh_w_o",
           "xe_o", "xn_o", "xs_o", "xw_o", "scan_out")
INPUTS = ("acol_n_i", "acol_s_i", "arow_e_i", "arow_w_i", "en_e_i", "sh_e_i", "sh_w_i",
          "xe_i", "xn_i", "xs_i", "xw_i")
INSTANCE = re.compile(r"^ (\w+) (u_tile_r(\d)c(\d)) \((.*?)\);", re.DOTALL | re.MULTILINE)
PORT = re.compile(r"\.(\w+)\((\{.*?\}|[^()]*)\)", re.DOTALL)
ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)")


def tile_ports(netlist):
    with open(netlist) as source:
        text = source.read()
    tiles = {}
    for found in INSTANCE.finditer(text):
        ports = {}
        for port in PORT.finditer(found.group(5)):
            body = port.group(2).strip()
            nets = [net.strip() for net in body[1:-1].split(",")] if body.startswith("{") else [body]
            ports[port.group(1)] = [net for net in nets if net and not net.startswith(("1'", "{"))]
        tiles[found.group(2)] = {"module": found.group(1), "diagonal": found.group(3) == found.group(4), "ports": ports}
    return tiles


def top_toggles(saif, scope):
    """Toggle counts of the nets declared in the block's own scope."""
    toggles = {}
    stack = []
    with open(saif) as source:
        for line in source:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(("instance", text.split(None, 1)[1].replace("\\", "")))
            elif text == "(NET":
                stack.append(("net", ""))
            elif text == ")":
                if stack:
                    stack.pop()
            elif stack and stack[-1][0] == "net":
                path = [name for kind, name in stack if kind == "instance"]
                if path == scope:
                    entry = ENTRY.match(line)
                    if entry:
                        toggles[entry.group(1).replace("\\", "")] = int(entry.group(4))
    return toggles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--netlist", required=True, help="top netlist")
    parser.add_argument("--scope", default="measure_power_tb/bench/dut")
    parser.add_argument("--name", default="run")
    args = parser.parse_args()

    # The top's nets at a tile's ports, dumped in every trace group.  A tile
    # whose clock does not toggle in the window cannot toggle an output.
    tiles = tile_ports(args.netlist)
    toggles = top_toggles(args.saif, args.scope.split("/"))
    if not tiles or not toggles:
        print(f"power_ports: {args.name}: no tiles in {args.netlist} or no nets of {args.scope} in {args.saif}; FAIL")
        return 1
    failures = 0
    missing = 0
    rows = []
    for name in sorted(tiles):
        tile = tiles[name]

        def count(port_names):
            total = 0
            nonlocal missing
            for port in port_names:
                for net in tile["ports"].get(port, []):
                    if net in toggles:
                        total += toggles[net]
                    else:
                        missing += 1
            return total

        clock = count(["clk"])
        outputs = count(OUTPUTS)
        inputs = count(INPUTS)
        kind = "diagonal" if tile["diagonal"] else "off-diagonal"
        rows.append((name, kind, clock, outputs, inputs))
        verdict = ""
        if clock == 0 and outputs != 0:
            verdict = " FAIL: outputs toggle with the clock stopped"
            failures += 1
        print(f"power_ports: {args.name} {name} {kind} clock {clock} outputs {outputs} inputs {inputs}{verdict}")
    for kind in ("diagonal", "off-diagonal"):
        counts = [row[3] for row in rows if row[1] == kind]
        if counts:
            print(f"power_ports: {args.name} {kind} output toggles: min {min(counts)} mean "
                  f"{sum(counts) / len(counts):.0f} max {max(counts)} over {len(counts)} tiles")
    if missing:
        print(f"power_ports: {args.name}: {missing} port nets not found in the activity")
    print(f"FIGURE power_{args.name}_stopped_tile_output_toggles "
          f"{sum(row[3] for row in rows if row[2] == 0)} toggles limit 0 {'FAIL' if failures else 'PASS'} "
          f"({sum(1 for row in rows if row[2] == 0)} of {len(rows)} tiles with the clock stopped)")
    return 1 if failures or missing else 0


if __name__ == "__main__":
    sys.exit(main())
