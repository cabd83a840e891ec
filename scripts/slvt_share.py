#!/usr/bin/env python3
"""SLVT share of the standard cells in a gate netlist."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9]*_ASAP7_75t_(L|SL|R|SRAM))\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def count(paths):
    flavours = {}
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        for match in CELL.finditer(text):
            if match.group(1).startswith(PHYSICAL):
                continue
            flavour = match.group(2)
            flavours[flavour] = flavours.get(flavour, 0) + 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--max-percent", type=float, default=28.0)
    args = parser.parse_args()

    try:
        flavours = count(args.netlists)
    except OSError as error:
        print(f"slvt_share: {error}")
        return 1
    total = sum(flavours.values())
    if total == 0:
        print("slvt_share: no ASAP7 cells found in " + " ".join(args.netlists))
        return 1
    slvt = flavours.get("SL", 0)
    share = 100.0 * slvt / total
    parts = ", ".join(f"{name} {number}" for name, number in sorted(flavours.items()))
    print(f"slvt_share: {total} cells ({parts}), SLVT {share:.1f}% (limit {args.max_percent:g}%)")
    if share > args.max_percent:
        print("slvt_share: FAIL, SLVT share over the limit")
        return 1
    print("slvt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
