#!/usr/bin/env python3
"""Standard-cell power of every window of the idle, quarter-load and full-load runs, and their ratios.

Every idle window against every full-load window must stay within the idle
limit, and every quarter-load window against every full-load window within
the quarter limit; the figures give the highest and the lowest ratio over all
such pairs.  The SRAMs (the report's macro group) are left out of the ratios;
their power comes from the typical-only model of the fakeram macros and is
given as an estimate.  Exit 1 when a ratio is over its limit or a window's
reports are missing or incomplete.
"""

import argparse
import json
import os
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock")
WINDOW = re.compile(r"^window (\S+) role (\S+) start_cycle (\d+) end_cycle (\d+) cycles (\d+) "
                    r"start_ps (\d+) end_ps (\d+) ; (.*)$")


class ReportError(Exception):
    pass


def read_windows(folder):
    path = os.path.join(folder, "windows.txt")
    windows = []
    period = None
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            found = WINDOW.match(line)
            if found:
                name, role, start, end, cycles, _, _, text = found.groups()
                windows.append({"name": name, "role": role, "start": int(start), "end": int(end),
                                "cycles": int(cycles), "text": text, "folder": os.path.join(folder, name)})
            elif line.startswith("clock "):
                period = int(line.split()[2])
            elif line.startswith("window "):
                raise ReportError(f"{path}: unparsed window line: {line}")
    if not windows or period is None:
        raise ReportError(f"{path}: no windows or no clock")
    return windows, period


def read_power(window):
    folder = window["folder"]
    with open(os.path.join(folder, "power.json")) as source:
        power = json.load(source)
    # the text report has six digits, the JSON three
    with open(os.path.join(folder, "power.txt")) as source:
        for line in source:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in power and re.fullmatch(r"[-+.\deE]+", fields[4]):
                power[fields[0]]["total"] = float(fields[4])
    counts = {}
    with open(os.path.join(folder, "annotation.txt")) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 2 and fields[1].isdigit():
                counts[fields[0]] = int(fields[1])
    if counts.get("unannotated") != 0 or not counts.get("saif"):
        raise ReportError(f"{folder}/annotation.txt: pins without activity of their own or none from the SAIF ({counts})")
    tiles = 0.0
    cells = 0
    with open(os.path.join(folder, "instances.txt")) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 5 and re.fullmatch(r"[-+.\deE]+", fields[3]):
                cells += 1
                if fields[4].startswith("u_tile_r"):
                    tiles += float(fields[3])
    if cells == 0:
        raise ReportError(f"{folder}/instances.txt: no cells")
    total = power["Total"]["total"]
    macro = power.get("Macro", {}).get("total", 0.0)
    pad = power.get("Pad", {}).get("total", 0.0)
    window.update({
        "cells_mw": (total - macro - pad) * 1e3,
        "macro_mw": macro * 1e3,
        "groups": {group: power[group]["total"] * 1e3 for group in GROUPS if group in power},
        "tiles_mw": tiles * 1e3,
        "annotated": counts["saif"],
        "leaf_cells": cells,
    })


def pct(value):
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True, help="folder of the idle run")
    parser.add_argument("--quarter", required=True, help="folder of the quarter-load run")
    parser.add_argument("--full", required=True, help="folder of the full-load run")
    parser.add_argument("--idle-max", type=float, default=15.0)
    parser.add_argument("--quarter-max", type=float, default=40.0)
    parser.add_argument("--source", default="", help="netlists and parasitics the power was computed on")
    args = parser.parse_args()

    windows = []
    try:
        for run in ("idle", "quarter", "full"):
            found, period = read_windows(getattr(args, run))
            for window in found:
                window["run"] = run
                read_power(window)
            windows += found
    except (OSError, KeyError, ValueError, ReportError) as error:
        print(f"power: {error}; FAIL")
        return 1

    for window in windows:
        groups = ", ".join(f"{group.lower()} {value:.2f}" for group, value in window["groups"].items())
        print(f"FIGURE power_{window['name']}_cells_mw {window['cells_mw']:.3f} mW limit none INFO "
              f"({window['role']}; cycles {window['start']} to {window['end']}, {window['cycles']} cycles; "
              f"{groups}; tiles {window['tiles_mw']:.2f}, top {window['cells_mw'] - window['tiles_mw']:.2f}; "
              f"SRAMs {window['macro_mw']:.2f} mW apart, an estimate from their typical-only model; "
              f"{window['annotated']} pins annotated, none left; {window['text']})")

    by_role = {role: [w for w in windows if w["role"] == role] for role in ("idle", "quarter", "full")}
    for role, found in by_role.items():
        if not found:
            print(f"power: no {role} window; FAIL")
            return 1
    failures = 0
    for role, limit in (("idle", args.idle_max), ("quarter", args.quarter_max)):
        pairs = [(100.0 * w["cells_mw"] / f["cells_mw"], w, f) for w in by_role[role] for f in by_role["full"]]
        for ratio, w, f in pairs:
            print(f"power_ratio: {w['name']} / {f['name']} = {pct(ratio)} %")
        high = max(pairs, key=lambda pair: pair[0])
        low = min(pairs, key=lambda pair: pair[0])
        verdict = "PASS" if high[0] <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"FIGURE power_ratio_{role}_full_pct {pct(high[0])} % limit <= {limit:g} {verdict} "
              f"(highest of {len(pairs)} pairs, {high[1]['name']} / {high[2]['name']}; lowest {pct(low[0])} %, "
              f"{low[1]['name']} / {low[2]['name']}; {len(by_role[role])} {role} and {len(by_role['full'])} full-load "
              f"windows; standard cells at TT, gate-level activity of every tile from its own trace; {args.source})")

    # How the quarter run's period stands to a full-load period
    full_cycles = [w["cycles"] for w in by_role["full"]]
    quarter_cycles = by_role["quarter"][0]["cycles"]
    longest = max(full_cycles)
    print(f"power: quarter period {quarter_cycles} cycles = {quarter_cycles / longest:.2f} full-load periods of "
          f"{longest} cycles (full-load periods {min(full_cycles)} to {longest}); one block in four is "
          f"{4 * longest} cycles")
    if quarter_cycles < 4 * longest:
        # the quarter window's energy, with the rest of a four-period spacing at
        # the power of the rest of the quarter period (after the block's output)
        rests = {w["name"]: w for w in windows if w["name"].endswith("_rest")}
        for quarter in by_role["quarter"]:
            rest = rests.get(quarter["name"] + "_rest")
            if not rest:
                continue
            energy = quarter["cells_mw"] * quarter["cycles"] + rest["cells_mw"] * (4 * longest - quarter["cycles"])
            spread = energy / (4 * longest)
            ratios = [100.0 * spread / f["cells_mw"] for f in by_role["full"]]
            print(f"FIGURE power_estimate_{quarter['name']}_four_periods_pct {pct(max(ratios))} % limit none INFO "
                  f"(estimate: {quarter['name']} spread over {4 * longest} cycles at the power of "
                  f"{rest['name']}, {rest['cells_mw']:.2f} mW, {spread:.2f} mW; lowest {pct(min(ratios))} %)")
    bench = {w["run"]: w for w in windows if w["name"].endswith("_bench")}
    if {"idle", "quarter", "full"} <= set(bench):
        print(f"FIGURE power_bench_windows_pct idle {pct(100 * bench['idle']['cells_mw'] / bench['full']['cells_mw'])} "
              f"quarter {pct(100 * bench['quarter']['cells_mw'] / bench['full']['cells_mw'])} % limit none INFO "
              f"(the bench's own windows, with fill and drain, as measured before)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
