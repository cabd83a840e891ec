#!/usr/bin/env python3
"""One window's activity of the whole block from the SAIF files of its trace groups.

Each gate-level bench traces the tiles of one group and none of the others;
every bench dumps the top's own nets.  The merged file takes the top from the
first group and each tile from the group that traced it.  It fails when the
groups' top activity differs in any line, when a tile is traced in no group
or in more than one, or when a group traced a tile it does not list.
"""

import argparse
import re
import sys

TILE = re.compile(r"^u_tile_r\dc\d$")


def split(path, scope):
    """Lines of a SAIF file written by vcd_activity: the top without the tiles
    under scope, the tiles' subtrees by name, and the index of the line that
    closes scope in the top's lines."""
    with open(path) as source:
        lines = source.read().split("\n")
    top = []
    tiles = {}
    stack = []
    close = None
    i = 0
    while i < len(lines):
        line = lines[i]
        stripped = line.lstrip(" ")
        depth = len(line) - len(stripped)
        if stripped.startswith("(INSTANCE "):
            name = stripped[len("(INSTANCE "):].replace("\\", "")
            del stack[depth:]
            if stack == scope and TILE.match(name):
                end = i + 1
                closing = " " * depth + ")"
                while end < len(lines) and lines[end] != closing:
                    end += 1
                if end == len(lines):
                    raise ValueError(f"{path}: the subtree of {name} does not close")
                if name in tiles:
                    raise ValueError(f"{path}: {name} appears twice")
                tiles[name] = lines[i:end + 1]
                i = end + 1
                continue
            stack.append(name)
        elif stripped == ")":
            # a line ")" at depth d closes the instance at depth d, or the
            # net list of the instance at depth d - 1
            if depth == len(scope) - 1 and stack[:depth + 1] == scope and close is None:
                close = len(top)
            del stack[depth:]
        top.append(line)
        i += 1
    if close is None:
        raise ValueError(f"{path}: no scope {'/'.join(scope)}")
    return top, tiles, close


def traced(subtree):
    return any("(T0 " in line for line in subtree)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--group", action="append", required=True, metavar="TILES=SAIF",
                        help="a group's tiles joined by '-' (such as r0c0-r0c1) and its SAIF file")
    parser.add_argument("--scope", default="measure_power_tb/bench/dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    scope = args.scope.split("/")

    try:
        groups = []
        for entry in args.group:
            tiles, _, path = entry.partition("=")
            listed = [f"u_tile_{tile}" for tile in tiles.split("-") if tile]
            top, subtrees, close = split(path, scope)
            groups.append((path, listed, top, subtrees, close))
    except (OSError, ValueError) as error:
        print(f"power_merge: {error}; FAIL")
        return 1

    failures = []
    first_path, _, first_top, _, first_close = groups[0]
    for path, _, top, _, _ in groups[1:]:
        if top != first_top:
            differ = [k for k, (a, b) in enumerate(zip(top, first_top)) if a != b]
            example = f"; first at line {differ[0] + 1}: {first_top[differ[0]].strip()} against {top[differ[0]].strip()}" if differ else ""
            failures.append(f"the top's activity in {path} differs from {first_path} in {len(differ)} lines "
                            f"of {len(top)} and {len(first_top)}{example}")
    source = {}
    for path, listed, _, subtrees, _ in groups:
        for name, subtree in subtrees.items():
            if traced(subtree):
                if name not in listed:
                    failures.append(f"{path} traced {name}, which its group does not list")
                source.setdefault(name, []).append((path, subtree))
        for name in listed:
            if name not in subtrees or not traced(subtrees[name]):
                failures.append(f"{path} has no activity of {name}, which its group lists")
    expected = {f"u_tile_r{r}c{c}" for r in range(4) for c in range(4)}
    for name in sorted(expected):
        if len(source.get(name, [])) != 1:
            failures.append(f"{name} is traced in {len(source.get(name, []))} groups, not 1")
    extra = set(source) - expected
    if extra:
        failures.append(f"unknown tiles {sorted(extra)}")
    if failures:
        for failure in failures:
            print(f"power_merge: {failure}")
        print(f"power_merge: {args.out} not written; FAIL")
        return 1

    with open(args.out, "w") as target:
        target.write("\n".join(first_top[:first_close]) + "\n")
        for name in sorted(source):
            target.write("\n".join(source[name][0][1]) + "\n")
        target.write("\n".join(first_top[first_close:]))
    print(f"power_merge: {args.out}: the top from {len(groups)} groups alike in all {len(first_top)} lines, "
          f"16 tiles each from its own group's trace")
    return 0


if __name__ == "__main__":
    sys.exit(main())
