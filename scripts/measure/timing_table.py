#!/usr/bin/env python3
"""Flat timing of every mode and corner beside the top's own timing by the tile's views.

Every mode and corner asked for must have a flat summary with the figures of
REQUIRED; a missing summary or figure, or a line that cannot be read, fails
like a figure over its limit.  Clock insertion and skew are tabled by mode
and corner against their limits."""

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
    ("clock_registers_without_arrival", "registers without clock arrival"),
    ("unannotated_drivers_unexplained", "drivers without parasitics, unexplained"),
    ("unannotated_report_unparsed_lines", "annotation report lines unread"),
]
REQUIRED = ["setup_wns", "hold_wns", "clock_insertion_max", "clock_skew", "clock_registers_without_arrival",
            "unannotated_drivers_unexplained", "unannotated_report_unparsed_lines"]
CLASSES = ["inside_tile", "tile_to_tile", "tile_to_top", "top_to_tile", "top"]


def read(path):
    """Figures, path classes and other lines of a summary, and the lines that look like figures but do not parse."""
    figures = {}
    classes = {}
    header = []
    unparsed = []
    if not os.path.exists(path):
        return None
    with open(path) as summary:
        for line in summary:
            line = line.rstrip("\n")
            match = FIGURE.match(line)
            if match:
                name, value, _, limit, verdict = match.group(1, 2, 3, 4, 5)
                figures[name] = (value, limit, verdict)
            elif line.startswith("FIGURE"):
                unparsed.append(line)
            elif line.startswith("class "):
                fields = line.split()
                if len(fields) != 4:
                    unparsed.append(line)
                    continue
                classes[fields[1]] = fields[2]
            else:
                header.append(line)
    return figures, classes, header, unparsed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the measure timing folder, with flat/ and views/")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--insertion-limit", type=float, default=595.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    args = parser.parse_args()

    failures = []
    runs = []
    flat_root = os.path.join(args.folder, "flat")
    for mode in args.modes.split():
        for corner in args.corners.split():
            flat = read(os.path.join(flat_root, mode, corner, "summary.txt"))
            if flat is None:
                failures.append(f"{mode} {corner} has no flat summary")
                continue
            for line in flat[3]:
                failures.append(f"{mode} {corner}: unread line: {line}")
            for key in REQUIRED:
                if key not in flat[0]:
                    failures.append(f"{mode} {corner} has no figure {key}")
            views = read(os.path.join(args.folder, "views", mode, corner, "summary.txt"))
            runs.append((mode, corner, flat, views))

    for mode, corner, flat, views in runs:
        print(f"== {mode} {corner}")
        for line in flat[2]:
            print(f"   flat: {line}")
        if views:
            for line in views[2]:
                if line.startswith(("view", "tile view")):
                    print(f"   views: {line}")
        print(f"   {'figure':40} {'flat':>12} {'limit':>12} {'verdict':>7} {'top by views':>14}")
        for key, text in ROWS:
            if key not in flat[0]:
                continue
            value, limit, verdict = flat[0][key]
            other = views[0][key][0] if views and key in views[0] else "-"
            print(f"   {text:40} {value:>12} {limit[:12]:>12} {verdict:>7} {other:>14}")
            if verdict == "FAIL":
                failures.append(f"{mode} {corner} {key} {value}")
        for side in ("setup", "hold"):
            cells = []
            for name in CLASSES:
                value = flat[1].get(f"{side}_{name}", "-")
                other = views[1].get(f"{side}_{name}", "-") if views else "-"
                cells.append(f"{name} {value}/{other}")
            print(f"   worst {side} by path, flat/views (ps): " + ", ".join(cells))

    # Clock insertion and skew by mode and corner
    print(f"== clock, flat, over every register of the top and the 16 tiles (limits: insertion "
          f"{args.insertion_limit:g} ps, skew {args.skew_limit:g} ps)")
    print(f"   {'mode':6} {'corner':6} {'insertion':>10} {'skew':>8} {'verdict':>8}")
    over = 0
    for mode, corner, flat, _ in runs:
        try:
            insertion = float(flat[0]["clock_insertion_max"][0])
            skew = float(flat[0]["clock_skew"][0])
        except (KeyError, ValueError):
            print(f"   {mode:6} {corner:6} {'missing':>10} {'missing':>8} {'FAIL':>8}")
            over += 1
            continue
        verdict = "PASS" if insertion <= args.insertion_limit and skew <= args.skew_limit else "FAIL"
        over += verdict == "FAIL"
        print(f"   {mode:6} {corner:6} {insertion:10.1f} {skew:8.1f} {verdict:>8}")
    expected = len(args.modes.split()) * len(args.corners.split())
    print(f"timing: clock insertion and skew over their limits in {over} of {expected} modes and corners"
          + (f", {expected - len(runs)} not measured" if len(runs) < expected else ""))
    print(f"timing: {len(failures)} failures" + (": " + "; ".join(failures) if failures else ""))
    return 1 if failures or over else 0


if __name__ == "__main__":
    sys.exit(main())
