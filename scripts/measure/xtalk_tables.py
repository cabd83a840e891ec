#!/usr/bin/env python3
"""Tables in reStructuredText of the crosstalk sessions (make measure-xtalk).

Reads the output folder of make measure-xtalk (XTALK_OUT), whose
LEVEL_CORNER folders scripts/measure/xtalk.tcl wrote, and prints: the worst
slack, total negative slack and failing endpoints of each session's check
without and with crosstalk terms; for each session its worst paths with
crosstalk terms, the nets whose delay changes most, and every stage of its
worst path.  --other names a second output folder (such as one timed on
sign-off's SPEF files), whose figures join the first table.

Exits 1 when a folder, file or line it needs is missing or does not parse.
"""

import argparse
import os
import re
import sys

SESSIONS = [("irc_tile", "SS"), ("irc_tile", "FF"), ("irc_top", "SS"), ("irc_top", "FF")]
FIGURE = re.compile(r"^FIGURE (\S+) (\S+) (\S+) limit (.+?) (PASS|FAIL|info) \((\S+) (\S+), (\S+)\)$")


class Unread(Exception):
    pass


def check_of(corner):
    return "hold" if corner == "FF" else "setup"


def read_summary(folder, level, corner):
    path = os.path.join(folder, f"{level}_{corner}", "summary.txt")
    if not os.path.isfile(path):
        raise Unread(f"{path} is missing")
    figures = {}
    source = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = FIGURE.match(line)
            if not match:
                raise Unread(f"{path}: line not read: {line[:100]}")
            name, value = match.group(1), match.group(2)
            if (match.group(6), match.group(7)) != (level, corner):
                raise Unread(f"{path}: figure of {match.group(6)} {match.group(7)}")
            source = match.group(8)
            figures[name] = float(value)
    if not figures:
        raise Unread(f"{path} holds no figure")
    return figures, source


def read_tsv(folder, level, corner, name):
    path = os.path.join(folder, f"{level}_{corner}", name)
    if not os.path.isfile(path):
        raise Unread(f"{path} is missing")
    rows = []
    header = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#") or not line:
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                raise Unread(f"{path}: {len(fields)} fields where the header has {len(header)}: {line[:100]}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        raise Unread(f"{path} holds no row")
    return rows


def need(figures, name, where):
    if name not in figures:
        raise Unread(f"{where}: no figure {name}")
    return figures[name]


def ps(value):
    return f"{value:+,.1f}" if value != 0 else "0.0"


def neighbours(text, count=3):
    parts = [part.strip() for part in text.split(",") if part.strip()]
    shown = []
    for part in parts[:count]:
        fields = part.split()
        if len(fields) != 2:
            raise Unread(f"neighbour not read: {part}")
        shown.append(f"``{fields[0]}`` {fields[1]}")
    return ", ".join(shown)


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    lines.append("")
    return "\n".join(lines)


def summary_table(folders):
    rows = []
    for level, corner in SESSIONS:
        check = check_of(corner)
        for folder in folders:
            figures, source = read_summary(folder, level, corner)
            where = f"{folder} {level} {corner}"
            get = lambda name: need(figures, name, where)
            rows.append([
                f"``{level}`` {corner}", check, source,
                ps(get(f"{check}_wns_plain")),
                ps(get(f"{check}_wns_aim")),
                ps(get(f"{check}_wns_xtalk")),
                ps(get(f"{check}_tns_aim")) + " / " + ps(get(f"{check}_tns_xtalk")),
                f"{int(get(f'{check}_failing_endpoints_aim')):,} / {int(get(f'{check}_failing_endpoints_xtalk')):,}"
                f" of {int(get('endpoints')):,}",
                ps(get(f"{check}_wns_wire_on")),
                ps(get(f"{'hold' if check == 'setup' else 'setup'}_wns_xtalk")),
            ])
    return table(["Level, corner", "Check", "Parasitics", "WNS plain", "WNS aim", "WNS with crosstalk",
                  "TNS aim / with crosstalk", "Failing endpoints aim / with crosstalk",
                  "WNS crosstalk terms alone", "Other check's WNS with crosstalk"], rows)


def path_table(folder, level, corner):
    rows = []
    for row in read_tsv(folder, level, corner, "paths.tsv"):
        rows.append([row["rank"], row["slack_with_ps"], row["slack_without_ps"], row["loss_ps"],
                     f"``{row['startpoint']}``", f"``{row['endpoint']}``", row["stages"],
                     f"``{row['net_most']}`` {row['net_most_delta_ps']}"])
    return table(["#", "Slack with (ps)", "Slack without (ps)", "Loss (ps)", "Startpoint", "Endpoint", "Stages",
                  "Net of largest delta (ps)"], rows)


def net_table(folder, level, corner):
    name = "nets_early.tsv" if corner == "FF" else "nets_late.tsv"
    rows = []
    for row in read_tsv(folder, level, corner, name):
        rows.append([row["rank"], f"``{row['net']}``, {row['kind']}, driver ``{row['driver']}``",
                     f"{row['delta_ps']} ({row['cell_delta_ps']} + {row['wire_delta_ps']})",
                     f"{row['stage_without_ps']} to {row['stage_with_ps']}",
                     f"{row['slack_without_ps']} to {row['slack_with_ps']}",
                     f"{row['wire_ff']} / {row['coupled_ff']}",
                     f"{row['length_um']}: {row['layers']}",
                     f"{row['neighbours']}: {neighbours(row['largest_neighbours_ff'])}"])
    side = "early delay falls" if corner == "FF" else "late delay grows"
    return table(["#", f"Net, driver", f"Delta (ps), cell + wire", "Stage (ps)", "Slack through (ps)",
                  "Wire / coupled (fF)", "Length (um): layers", "Neighbours: largest (fF)"], rows), side


def stage_table(folder, level, corner):
    rows = []
    for row in read_tsv(folder, level, corner, "path_nets.tsv"):
        if row["path"] != "1":
            continue
        rows.append([row["stage"], f"``{row['net']}``, driver ``{row['driver']}``", row["delta_ps"],
                     f"{row['stage_without_ps']} to {row['stage_with_ps']}",
                     f"{row['wire_ff']} / {row['coupled_ff']}",
                     f"{row['length_um']}: {row['layers']}",
                     f"{row['neighbours']}: {neighbours(row['largest_neighbours_ff'])}"])
    if not rows:
        raise Unread(f"{folder} {level} {corner}: no stage of path 1")
    return table(["Stage", "Net, driver", "Delta (ps)", "Stage (ps)", "Wire / coupled (fF)",
                  "Length (um): layers", "Neighbours: largest (fF)"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", help="XTALK_OUT of make measure-xtalk")
    parser.add_argument("--other", help="a second XTALK_OUT whose figures join the first table")
    args = parser.parse_args()
    folders = [args.folder] + ([args.other] if args.other else [])
    try:
        out = ["Generated by scripts/measure/xtalk_tables.py from the outputs of make measure-xtalk.", "",
               summary_table(folders)]
        for level, corner in SESSIONS:
            check = check_of(corner)
            title = f"{level} {corner}, {check}"
            out += [title, "~" * len(title), "",
                    f"Worst {check} paths with crosstalk terms, one per endpoint (``paths.tsv``):", "",
                    path_table(args.folder, level, corner)]
            nets, side = net_table(args.folder, level, corner)
            out += [f"Nets whose {side} most from the crosstalk terms (``{'nets_early' if corner == 'FF' else 'nets_late'}.tsv``):",
                    "", nets,
                    f"Every stage of the worst path (``path_nets.tsv``, path 1):", "",
                    stage_table(args.folder, level, corner)]
    except (Unread, ValueError, KeyError) as error:
        print(f"xtalk_tables: {error}", file=sys.stderr)
        return 1
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
