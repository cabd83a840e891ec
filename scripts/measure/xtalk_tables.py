#!/usr/bin/env python3
"""Tables in reStructuredText of the crosstalk sessions (make measure-xtalk).

Reads the output folder of make measure-xtalk (XTALK_OUT), whose session
folders scripts/measure/xtalk.tcl wrote, and prints: the worst slack, total
negative slack and failing endpoints of each session's check plain, under
the aim without crosstalk terms, with them, and with the crosstalk terms
alone; the failing endpoints by where their paths start and end (inside a
tile, across the tile's ports, in the top alone); for each mode and corner
the worst slack through each tile port in each level's sessions; and for each session its worst paths with crosstalk
terms, the nets whose delay changes most, and every stage of its worst path.
--other names a second output folder (such as one timed on sign-off's SPEF
files), whose figures join the first table.

The sessions are those that XTALK_OUT/sessions.txt lists (level, mode,
corner, folder), as make measure-xtalk writes it; a folder without that
list is taken as one of the functional sessions of irc_tile and irc_top
alone, in folders LEVEL_CORNER, as make measure-xtalk wrote them before
it timed the scan shift mode and the flat design.  --levels and --modes
keep only some of the sessions.

Exits 1 when a folder, file or line it needs is missing or does not parse,
or when a session that the list names has no figures.
"""

import argparse
import os
import re
import sys

LEVELS = ["irc_tile", "irc_top", "flat"]
LEGACY = [("irc_tile", "func", "SS", "irc_tile_SS"), ("irc_tile", "func", "FF", "irc_tile_FF"),
          ("irc_top", "func", "SS", "irc_top_SS"), ("irc_top", "func", "FF", "irc_top_FF")]
FIGURE = re.compile(r"^FIGURE (\S+) (\S+) (\S+) limit (.+?) (PASS|FAIL|info) \((\S+) (\S+)(?: (\S+))?, (\S+)\)$")
LEVEL_NAMES = {"irc_tile": "tile alone (port budgets)", "irc_top": "top (tile views)", "flat": "flat"}


class Unread(Exception):
    pass


def check_of(corner):
    return "hold" if corner == "FF" else "setup"


def read_sessions(folder):
    """Sessions of a folder: (level, mode, corner, name), and whether a list named them."""
    path = os.path.join(folder, "sessions.txt")
    if not os.path.isdir(folder):
        raise Unread(f"{folder} is not a folder")
    if not os.path.isfile(path):
        return LEGACY, False
    sessions = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[0] not in LEVELS or fields[1] not in ("func", "shift") \
                    or fields[2] not in ("SS", "TT", "FF"):
                raise Unread(f"{path}: line not read: {line[:100]}")
            sessions.append(tuple(fields))
    if not sessions:
        raise Unread(f"{path} lists no session")
    return sessions, True


def read_summary(folder, session):
    level, mode, corner, name = session
    path = os.path.join(folder, name, "summary.txt")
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
            found = (match.group(6), match.group(8) or "func", match.group(7))
            if found != (level, mode, corner):
                raise Unread(f"{path}: figure of {' '.join(found)}, not of {level} {mode} {corner}")
            source = match.group(9)
            figures[name] = float(value)
    if not figures:
        raise Unread(f"{path} holds no figure")
    return figures, source


def read_tsv(folder, session, name):
    path = os.path.join(folder, session[3], name)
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


def ps_text(text):
    if text == "none":
        return "none"
    try:
        return ps(float(text))
    except ValueError:
        raise Unread(f"slack not read: {text}")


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


def summary_table(folders, sessions):
    rows = []
    for session in sessions:
        level, mode, corner, _ = session
        check = check_of(corner)
        for folder in folders:
            figures, source = read_summary(folder, session)
            where = f"{folder} {level} {mode} {corner}"
            get = lambda name: need(figures, name, where)
            rows.append([
                f"``{level}`` {corner}", mode, check, source,
                ps(get(f"{check}_wns_plain")),
                ps(get(f"{check}_wns_aim")),
                ps(get(f"{check}_wns_xtalk")),
                ps(get(f"{check}_tns_aim")) + " / " + ps(get(f"{check}_tns_xtalk")),
                f"{int(get(f'{check}_failing_endpoints_aim')):,} / {int(get(f'{check}_failing_endpoints_xtalk')):,}"
                f" of {int(get('endpoints')):,}",
                ps(get(f"{check}_wns_wire_on")),
                ps(get(f"{'hold' if check == 'setup' else 'setup'}_wns_xtalk")),
            ])
    return table(["Level, corner", "Mode", "Check", "Parasitics", "WNS plain", "WNS aim", "WNS with crosstalk",
                  "TNS aim / with crosstalk", "Failing endpoints aim / with crosstalk",
                  "WNS crosstalk terms alone", "Other check's WNS with crosstalk"], rows)


def place_table(folders, sessions):
    """Failing endpoints of each session's check by where their worst path starts and ends."""
    rows = []
    for session in sessions:
        level, mode, corner, _ = session
        check = check_of(corner)
        for folder in folders:
            figures, source = read_summary(folder, session)
            where = f"{folder} {level} {mode} {corner}"
            cells = [f"``{level}`` {corner}", mode, check, source]
            for place in ("inside_tile", "across_ports", "top"):
                if (level, place) in (("irc_tile", "top"), ("irc_top", "inside_tile")):
                    cells.append("")
                    continue
                cells.append(" / ".join(f"{int(need(figures, f'{check}_failing_endpoints_{place}_{way}', where)):,}"
                                        for way in ("aim", "xtalk")))
            rows.append(cells)
    return table(["Level, corner", "Mode", "Check", "Parasitics", "Inside a tile", "Across tile ports", "Top alone"],
                 rows)


def port_tables(folder, sessions):
    """For each mode and corner, the worst slack through each tile port at each level."""
    out = []
    groups = []
    for level, mode, corner, _ in sessions:
        if (mode, corner) not in groups:
            groups.append((mode, corner))
    for mode, corner in groups:
        found = [session for session in sessions if session[1:3] == (mode, corner)]
        levels = [session[0] for session in found]
        ports = {}
        order = []
        for session in found:
            for row in read_tsv(folder, session, "ports.tsv"):
                name = row["port"]
                if name not in ports:
                    ports[name] = {"direction": row["direction"]}
                    order.append(name)
                ports[name][session[0]] = row
        rows = []
        for name in order:
            cells = [f"``{name}``", ports[name]["direction"]]
            for level in levels:
                row = ports[name].get(level)
                if row is None:
                    raise Unread(f"{folder} {level} {mode} {corner}: no row of port {name} in ports.tsv")
                cells.append(f"{ps_text(row['slack_aim_ps'])} / {ps_text(row['slack_xtalk_ps'])}")
            rows.append(cells)
        check = check_of(corner)
        title = f"Tile ports, {mode} {corner}, {check}"
        out += [title, "~" * len(title), "",
                f"Worst {check} slack through each tile port (all bits; at the top and flat all sixteen copies), "
                f"under the aim without / with crosstalk terms, in ps (``ports.tsv``):", "",
                table(["Port", "Direction"] + [LEVEL_NAMES[level] for level in levels], rows)]
    return out


def path_table(folder, session):
    rows = []
    for row in read_tsv(folder, session, "paths.tsv"):
        rows.append([row["rank"], row["slack_with_ps"], row["slack_without_ps"], row["loss_ps"],
                     f"``{row['startpoint']}``", f"``{row['endpoint']}``", row["stages"],
                     f"``{row['net_most']}`` {row['net_most_delta_ps']}"])
    return table(["#", "Slack with (ps)", "Slack without (ps)", "Loss (ps)", "Startpoint", "Endpoint", "Stages",
                  "Net of largest delta (ps)"], rows)


def net_table(folder, session):
    corner = session[2]
    name = "nets_early.tsv" if corner == "FF" else "nets_late.tsv"
    rows = []
    for row in read_tsv(folder, session, name):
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


def stage_table(folder, session):
    rows = []
    for row in read_tsv(folder, session, "path_nets.tsv"):
        if row["path"] != "1":
            continue
        rows.append([row["stage"], f"``{row['net']}``, driver ``{row['driver']}``", row["delta_ps"],
                     f"{row['stage_without_ps']} to {row['stage_with_ps']}",
                     f"{row['wire_ff']} / {row['coupled_ff']}",
                     f"{row['length_um']}: {row['layers']}",
                     f"{row['neighbours']}: {neighbours(row['largest_neighbours_ff'])}"])
    if not rows:
        raise Unread(f"{folder} {' '.join(session[:3])}: no stage of path 1")
    return table(["Stage", "Net, driver", "Delta (ps)", "Stage (ps)", "Wire / coupled (fF)",
                  "Length (um): layers", "Neighbours: largest (fF)"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", help="XTALK_OUT of make measure-xtalk")
    parser.add_argument("--other", help="a second XTALK_OUT whose figures join the first table")
    parser.add_argument("--levels", help="levels to show, such as 'irc_tile irc_top flat' (default: all listed)")
    parser.add_argument("--modes", help="modes to show, such as 'func shift' (default: all listed)")
    parser.add_argument("--parts", default="summary ports details",
                        help="parts to print: summary (the table of figures), ports (the tables of the tile ports), "
                             "details (each session's paths, nets and stages); default all three")
    parser.add_argument("--details", default="all",
                        help="levels whose sessions get their tables of paths, nets and stages: all, none, "
                             "or levels such as 'flat' (default all)")
    args = parser.parse_args()
    folders = [args.folder] + ([args.other] if args.other else [])
    try:
        sessions, listed = read_sessions(args.folder)
        if args.other:
            others, _ = read_sessions(args.other)
            missing = [session for session in sessions if session not in others]
            if missing:
                raise Unread(f"{args.other} has no session {' '.join(missing[0][:3])}")
        for option, index, known in ((args.levels, 0, LEVELS), (args.modes, 1, ["func", "shift"])):
            if option:
                wanted = option.split()
                unknown = [value for value in wanted if value not in known]
                if unknown:
                    raise Unread(f"unknown level or mode: {unknown[0]}")
                sessions = [session for session in sessions if session[index] in wanted]
        if not sessions:
            raise Unread("no session left to show")
        parts = args.parts.split()
        unknown = [part for part in parts if part not in ("summary", "ports", "details")]
        if unknown or not parts:
            raise Unread(f"unknown part: {unknown[0] if unknown else '(none given)'}")
        details = [] if args.details == "none" or "details" not in parts else \
            LEVELS if args.details == "all" else args.details.split()
        out = ["Generated by scripts/measure/xtalk_tables.py from the outputs of make measure-xtalk.", ""]
        if "summary" in parts:
            out.append(summary_table(folders, sessions))
            if listed:
                out += ["Failing endpoints of each session's check under the aim without / with crosstalk terms, "
                        "by where their worst path starts and ends: inside one tile; across the tile's ports (the "
                        "tile alone: from an input or to an output port; the top: from or to a pin of a tile; "
                        "flat: between two tiles, between a tile and the top, or out of a tile and back); in the "
                        "top alone:", "", place_table(folders, sessions)]
        if listed and "ports" in parts:
            out += port_tables(args.folder, sessions)
        for session in sessions:
            level, mode, corner, _ = session
            if level not in details:
                continue
            check = check_of(corner)
            title = f"{level} {corner}, {check}" + ("" if mode == "func" and not listed else f", {mode}")
            out += [title, "~" * len(title), "",
                    f"Worst {check} paths with crosstalk terms, one per endpoint (``paths.tsv``):", "",
                    path_table(args.folder, session)]
            nets, side = net_table(args.folder, session)
            out += [f"Nets whose {side} most from the crosstalk terms (``{'nets_early' if corner == 'FF' else 'nets_late'}.tsv``):",
                    "", nets,
                    f"Every stage of the worst path (``path_nets.tsv``, path 1):", "",
                    stage_table(args.folder, session)]
    except (Unread, ValueError, KeyError) as error:
        print(f"xtalk_tables: {error}", file=sys.stderr)
        return 1
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
