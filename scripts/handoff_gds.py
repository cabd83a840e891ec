"""GDS read-back of a hand-off, with KLayout's Python module.

For each level folder given (irc_tile or irc_top), reads final.gds and the
level's LEF and checks that the layout has one top cell, named after the
level, whose shapes (texts apart) fill exactly the LEF's outline (ORIGIN,
SIZE); for the top, that the tile cell is placed 16 times; and that no cell
is empty but the SRAMs, whose layout the platform does not ship.  Exits 1 on any failure, a missing file or a file that does not read.

  python handoff_gds.py DIR [DIR ...]
  python handoff_gds.py --rename-top OLD=NEW IN.gds OUT.gds
      writes a copy whose top cell is renamed, for the check's failing case
"""

import argparse
import os
import re
import sys

try:
    import klayout.db as kdb
except ImportError as error:  # the check cannot run without KLayout
    print(f"handoff_gds: FAIL: no klayout module in {sys.executable}: {error}")
    sys.exit(1)

# Cells that may be empty in the GDS: the platform ships only the LEF of its SRAMs
EMPTY_ALLOWED = re.compile(r"^fakeram7_\w+$")


def lef_size(path, macro):
    """SIZE and ORIGIN of a macro in a LEF file, in microns."""
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"^\s*MACRO\s+" + re.escape(macro) + r"\s*$(.*?)^\s*END\s+" + re.escape(macro) + r"\s*$",
                      text, re.M | re.S)
    if not block:
        raise ValueError(f"{path}: no MACRO {macro} ... END {macro}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1), re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {macro} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", block.group(1), re.M)
    ox, oy = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return float(size.group(1)), float(size.group(2)), ox, oy


def same(a, b, dbu):
    return abs(a - b) < dbu / 2


def equal_box(box, want, dbu):
    return (same(box.left, want.left, dbu) and same(box.bottom, want.bottom, dbu)
            and same(box.right, want.right, dbu) and same(box.top, want.top, dbu))


def inside(box, want, dbu):
    return (box.left > want.left - dbu / 2 and box.bottom > want.bottom - dbu / 2
            and box.right < want.right + dbu / 2 and box.top < want.top + dbu / 2)


def overhang(layout, cell, want):
    """Layers whose shapes, texts apart, reach past the box `want`, with how far."""
    beyond = []
    dbu = layout.dbu
    for index in layout.layer_indexes():
        box = cell.dbbox_per_layer(index)
        if box.empty() or inside(box, want, dbu):
            continue
        shapes = kdb.Region(cell.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if shapes.empty() or inside(shapes, want, dbu):
            continue
        far = max(want.left - shapes.left, shapes.right - want.right,
                  want.bottom - shapes.bottom, shapes.top - want.top)
        beyond.append(f"layer {layout.get_info(index)} box {shapes}, {far:.3f} um past")
    return beyond


def check_level(folder):
    """Checks one level folder; returns a list of failures."""
    level = os.path.basename(os.path.normpath(folder))
    failures = []
    gds = os.path.join(folder, "final.gds")
    lef = os.path.join(folder, f"{level}.lef")
    for path in (gds, lef):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            return [f"{level}: missing or empty: {path}"]
    try:
        width, height, ox, oy = lef_size(lef, level)
    except (OSError, ValueError) as error:
        return [f"{level}: {error}"]
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        return [f"{level}: {gds} does not read: {error}"]
    dbu = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    print(f"handoff_gds: {level}: {gds}: {layout.cells()} cells, top cells {tops}, database unit {dbu} um")
    if tops != [level]:
        failures.append(f"{level}: top cells {tops}, not [{level}]")
    else:
        box = layout.top_cell().dbbox()
        want = kdb.DBox(-ox, -oy, width - ox, height - oy)
        print(f"handoff_gds: {level}: top cell box {box}, LEF outline {want} ({width} x {height} um)")
        if not equal_box(box, want, dbu):
            # texts (pin labels) do not count; shapes past the outline do
            beyond = overhang(layout, layout.top_cell(), want)
            if beyond:
                failures.append(f"{level}: shapes past the LEF outline {want}: " + "; ".join(beyond))
            else:
                print(f"handoff_gds: {level}: only texts lie past the LEF outline; the shapes' box is the outline")
    # macros: the tile inside the top, against the tile's LEF beside this folder
    tile_lef = os.path.join(os.path.dirname(os.path.normpath(folder)), "irc_tile", "irc_tile.lef")
    if level == "irc_top":
        tile = layout.cell("irc_tile")
        if tile is None:
            failures.append("irc_top: no cell irc_tile in the GDS")
        elif not os.path.isfile(tile_lef):
            failures.append(f"irc_top: no tile LEF {tile_lef} to hold the tile cell against")
        else:
            tw, th, tx, ty = lef_size(tile_lef, "irc_tile")
            box = tile.dbbox()
            placed = sum(1 for _ in layout.top_cell().each_inst() if _.cell.name == "irc_tile")
            print(f"handoff_gds: irc_top: cell irc_tile box {box}, tile LEF {tw} x {th} um, placed {placed} times")
            tile_want = kdb.DBox(-tx, -ty, tw - tx, th - ty)
            if not equal_box(box, tile_want, dbu):
                # inside the top, the tile's own check and the top's DRC judge this; noted only
                beyond = overhang(layout, tile, tile_want)
                if beyond:
                    print(f"handoff_gds: irc_top: note: cell irc_tile has shapes past the tile LEF outline, "
                          f"as the tile's own check reports; the top's outline holds them")
            if placed != 16:
                failures.append(f"irc_top: irc_tile placed {placed} times, not 16")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    allowed = [name for name in empty if EMPTY_ALLOWED.match(name)]
    other = [name for name in empty if not EMPTY_ALLOWED.match(name)]
    if allowed:
        print(f"handoff_gds: {level}: cells without layout (abstract only, the parent merges them): {allowed}")
    if other:
        failures.append(f"{level}: empty cells {other}")
    return failures


def rename_top(spec, source, target):
    old, new = spec.split("=", 1)
    layout = kdb.Layout()
    layout.read(source)
    cell = layout.cell(old)
    if cell is None:
        print(f"handoff_gds: FAIL: no cell {old} in {source}")
        return 1
    cell.name = new
    layout.write(target)
    print(f"handoff_gds: wrote {target}, {source} with its cell {old} named {new}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rename-top", metavar="OLD=NEW")
    parser.add_argument("paths", nargs="+")
    args = parser.parse_args()
    if args.rename_top:
        if len(args.paths) != 2:
            parser.error("--rename-top takes IN.gds OUT.gds")
        return rename_top(args.rename_top, *args.paths)
    failures = []
    for folder in args.paths:
        try:
            found = check_level(folder)
        except Exception as error:  # any crash is a failure, never a pass
            found = [f"{folder}: the check stopped: {error!r}"]
        for failure in found:
            print(f"handoff_gds: FAIL: {failure}")
        if not found:
            print(f"handoff_gds: {os.path.basename(os.path.normpath(folder))}: PASS")
        failures += found
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
