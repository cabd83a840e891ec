#!/usr/bin/env python3
# Tile scan input reaches only scan multiplexers
"""Proves on a tile layout (DEF) that the port scan_in reaches nothing but the
SI pins of scan flops whose SE pin is driven by the port scan_en through
buffers only.  With scan_en held low in functional mode, no value on scan_in
can then be captured in that mode, which is the reason for the top's false
path to the tiles' scan_in pins in constraints/irc_top_func.sdc.

Usage: scan_in_proof.py TILE.def [--break]
--break takes the SE of the flop behind scan_in off scan_en in memory, to show that
the check fails on a bad input.
"""
import re
import sys

BUFFER = re.compile(r"^(BUFx|HB\dx)")


def read_def(path):
    text = open(path).read()
    masters = {}
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    for match in re.finditer(r"- (\S+) (\S+)", text[start:end]):
        masters[match.group(1)] = match.group(2)
    nets = {}
    start = text.index("\nNETS")
    end = text.index("END NETS")
    for match in re.finditer(r"- (\S+)((?:\s+\( [^)]*\))+)", text[start:end]):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return masters, nets


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    masters, nets = read_def(sys.argv[1])
    net_of = {}
    for name, conns in nets.items():
        for conn in conns:
            net_of[conn] = name

    # break on request
    if "--break" in sys.argv:
        name = net_of[("PIN", "scan_in")]
        while True:
            inst, pin = next(conn for conn in nets[name] if conn[0] != "PIN" and conn[1] != "Y")
            if pin == "SI":
                break
            name = net_of[(inst, "Y")]
        net_of[(inst, "SE")] = "broken_se"
        print(f"scan_in proof: planted fault, {inst}/SE off scan_en")

    # trace scan_en forward through buffers
    enable_nets = set()
    pending = [net_of[("PIN", "scan_en")]]
    while pending:
        name = pending.pop()
        if name in enable_nets:
            continue
        enable_nets.add(name)
        for inst, pin in nets[name]:
            if pin == "A" and BUFFER.match(masters.get(inst, "")):
                pending.append(net_of[(inst, "Y")])

    # trace scan_in forward through buffers
    failures = []
    loads = 0
    visited = set()
    pending = [net_of[("PIN", "scan_in")]]
    while pending:
        name = pending.pop()
        if name in visited:
            continue
        visited.add(name)
        for inst, pin in nets[name]:
            if inst == "PIN":
                if pin != "scan_in":
                    failures.append(f"reaches port {pin}")
                continue
            master = masters.get(inst, "")
            if pin == "A" and BUFFER.match(master):
                pending.append(net_of[(inst, "Y")])
            elif pin == "Y" and BUFFER.match(master):
                continue
            elif pin == "SI" and master.startswith("SDFH"):
                loads += 1
                if net_of.get((inst, "SE")) not in enable_nets:
                    failures.append(f"{inst}/SI: SE is not scan_en")
            else:
                failures.append(f"reaches {inst}/{pin} ({master})")

    print(f"scan_in proof: {loads} scan input pins, {len(enable_nets)} scan_en nets, {len(visited)} scan_in nets")
    for failure in failures:
        print(f"scan_in proof: FAIL {failure}")
    if failures or loads == 0:
        print("scan_in proof: FAIL")
        return 1
    print("scan_in proof: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
