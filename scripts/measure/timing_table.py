#!/usr/bin/env python3
"""Flat timing of every mode and corner beside the top's own timing by the tile's views."""

import argparse
import os
import re
import sys

FIGURE = re.compile(r"^FIGURE (\S+) (\S+) (\S+) limit (.*) (PASS|FAIL|INFO) (\S+) (\S+) \((.*)\)$")
ROWS = [
    ("setup_wns", "setup WNS (ps)"),
    ("setup_tns", "setup TNS (ps)"),
    ("hold_wns", "hold WNS (ps)"),
    ("hold_tns", "hold TNS (ps)"),
    ("clock_insertion_max", "clock insertion, latest (ps)"),
    ("clock_insertion_min", "clock insertion, earliest (ps)"),
    ("clock_skew", "clock skew (ps)"),
    ("clock_tree_slew_max", "clock tree slew, worst (ps)"),
    ("clock_pin_slew_max", "clock pin slew, worst (ps)"),
    ("max_slew_violations", "slew limit violations (pins)"),
]
CLASSES = ["inside_tile", "tile_to_tile", "tile_to_top", "top_to_tile", "top"]


def read(path):
    figures = {}
    classes = {}
    header = []
    if not os.path.exists(path):
        return None
    with open(path) as summary:
        for line in summary:
            line = line.rstrip("\n")
            match = FIGURE.match(line)
            if match:
                name, value, _, limit, verdict = match.group(1, 2, 3, 4, 5)
                figures[name] = (value, limit, verdict)
            elif line.startswith("class "):
                _, name, value, _ = line.split()
                classes[name] = value
            else:
                header.append(line)
    return figures, classes, header


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the measure timing folder, with flat/ and views/")
    args = parser.parse_args()

    failures = []
    runs = []
    flat_root = os.path.join(args.folder, "flat")
    if not os.path.isdir(flat_root):
        print(f"timing_table: nothing under {flat_root}")
        return 1
    for mode in sorted(os.listdir(flat_root)):
        for corner in ("SS", "TT", "FF"):
            flat = read(os.path.join(flat_root, mode, corner, "summary.txt"))
            if flat is None:
                continue
            views = read(os.path.join(args.folder, "views", mode, corner, "summary.txt"))
            runs.append((mode, corner, flat, views))
    if not runs:
        print("timing_table: no summaries")
        return 1

    for mode, corner, flat, views in runs:
        print(f"== {mode} {corner}")
        for line in flat[2]:
            print(f"   flat: {line}")
        if views:
            for line in views[2]:
                if line.startswith(("view", "tile view")):
                    print(f"   views: {line}")
        print(f"   {'figure':34} {'flat':>12} {'limit':>12} {'verdict':>7} {'top by views':>14}")
        for key, text in ROWS:
            if key not in flat[0]:
                continue
            value, limit, verdict = flat[0][key]
            other = views[0][key][0] if views and key in views[0] else "-"
            print(f"   {text:34} {value:>12} {limit[:12]:>12} {verdict:>7} {other:>14}")
            if verdict == "FAIL":
                failures.append(f"{mode} {corner} {key} {value}")
        for side in ("setup", "hold"):
            cells = []
            for name in CLASSES:
                value = flat[1].get(f"{side}_{name}", "-")
                other = views[1].get(f"{side}_{name}", "-") if views else "-"
                cells.append(f"{name} {value}/{other}")
            print(f"   worst {side} by path, flat/views (ps): " + ", ".join(cells))
    print(f"timing: {len(failures)} flat figures over their limits" + (": " + "; ".join(failures) if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
