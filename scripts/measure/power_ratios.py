#!/usr/bin/env python3
"""Standard-cell power of the idle, quarter-load and full-load runs and their ratios."""

import argparse
import json
import os
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock")


def read_run(folder):
    with open(os.path.join(folder, "power.json")) as source:
        power = json.load(source)
    # the text report has six digits, the JSON three
    text_file = os.path.join(folder, "power.txt")
    if os.path.exists(text_file):
        with open(text_file) as source:
            for line in source:
                fields = line.split()
                if len(fields) >= 5 and fields[0] in power and re.fullmatch(r"[-+.\deE]+", fields[4]):
                    power[fields[0]]["total"] = float(fields[4])
    facts = {}
    run_file = os.path.join(folder, "run.txt")
    if os.path.exists(run_file):
        with open(run_file) as source:
            for line in source:
                key, _, value = line.strip().partition(" ")
                facts[key] = value
    annotation = ""
    annotation_file = os.path.join(folder, "annotation.txt")
    if os.path.exists(annotation_file):
        with open(annotation_file) as source:
            annotation = " ".join(source.read().split())
    total = power["Total"]["total"]
    macro = power.get("Macro", {}).get("total", 0.0)
    pad = power.get("Pad", {}).get("total", 0.0)
    return {
        "cells_mw": (total - macro - pad) * 1e3,
        "macro_mw": macro * 1e3,
        "groups": {group: power[group]["total"] * 1e3 for group in GROUPS if group in power},
        "tiles_mw": tiles_power(os.path.join(folder, "tiles.txt")),
        "facts": facts,
        "annotation": annotation,
    }


def tiles_power(path):
    """Total power of the cells inside the tiles, in mW, from the report by instance."""
    if not os.path.exists(path):
        return None
    total = 0.0
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 5 and fields[4].startswith("u_tile_r"):
                total += float(fields[3])
    return total * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True, help="folder of the idle run")
    parser.add_argument("--quarter", required=True, help="folder of the quarter-load run")
    parser.add_argument("--full", required=True, help="folder of the full-load run")
    parser.add_argument("--idle-max", type=float, default=15.0)
    parser.add_argument("--quarter-max", type=float, default=40.0)
    parser.add_argument("--source", default="", help="netlists and parasitics the power was computed on")
    args = parser.parse_args()

    runs = {}
    for name in ("idle", "quarter", "full"):
        folder = getattr(args, name)
        try:
            runs[name] = read_run(folder)
        except (OSError, KeyError, ValueError) as error:
            print(f"power: no power of the {name} run in {folder} ({error}); FAIL")
            return 1
    copied = sorted({pair.split("=")[0] for run in runs.values()
                     for pair in run["facts"].get("copies", "none").split() if "=" in pair})
    mark = f", gate-level activity; tiles {' and '.join(copied)} dumped, standing for the others of their kind" if copied else ", gate-level activity"
    for name, run in runs.items():
        facts = run["facts"]
        groups = ", ".join(f"{group.lower()} {value:.2f}" for group, value in run["groups"].items())
        window = f"{facts.get('window_start_ns', '?')} to {facts.get('window_end_ns', '?')} ns"
        split = ""
        if run["tiles_mw"] is not None:
            split = f"; tiles {run['tiles_mw']:.2f}, top {run['cells_mw'] - run['tiles_mw']:.2f}"
        print(f"FIGURE power_{name}_cells_mw {run['cells_mw']:.3f} mW limit none INFO "
              f"({facts.get('plusargs', '?')}, window {window}, {facts.get('window', 'the bench window')}; "
              f"{groups}{split}; SRAMs {run['macro_mw']:.2f} mW apart)")
        if facts.get("gate_mismatches", "0") not in ("0", ""):
            print(f"power: the gate-level {name} run had {facts['gate_mismatches']} bench mismatches in its window")
        if facts.get("repeated_changes", "0") != "0":
            print(f"power: the {name} dump changed bits twice in a time step "
                  f"({facts.get('repeated_changes')} times); two signals may be written under one trace code")
        if run["annotation"]:
            print(f"power: {name} activity annotation: {run['annotation'][:300]}")
    full = runs["full"]["cells_mw"]
    if full <= 0:
        print("power: full-load power is not positive; FAIL")
        return 1
    failures = 0
    for name, limit in (("idle", args.idle_max), ("quarter", args.quarter_max)):
        ratio = 100.0 * runs[name]["cells_mw"] / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"FIGURE power_ratio_{name}_full_pct {ratio:.1f} % limit <= {limit:g} {verdict} "
              f"(standard cells at TT{mark}; {args.source})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
