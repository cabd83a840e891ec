#!/usr/bin/env python3
"""Netlist copy for the gate-level power bench."""

import argparse
import re
import sys

IDENTIFIER = re.compile(r"(?<![\w$\\])[A-Za-z_][\w$]*")
INSTANCE = re.compile(r"^( ([A-Za-z_]\w*) ([A-Za-z_][\w$]*) )(\(.*)$", re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--module", action="append", default=[], metavar="FROM=TO",
                        help="rename a module definition")
    parser.add_argument("--instance", action="append", default=[], metavar="NAME=MODULE",
                        help="instantiate another module under an instance name")
    args = parser.parse_args()
    modules = dict(pair.split("=", 1) for pair in args.module)
    instances = dict(pair.split("=", 1) for pair in args.instance)

    with open(args.input) as source:
        lines = source.read().split("\n")
    text = "\n".join(lines)

    # Nets named as an instance
    # Verilator refuses an instance and a variable of one name in a module (the
    # top's tie cells are named after the nets they drive), so such nets are
    # renamed; the power session matches cell pins by instance, not by net.
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][\w$]*)\s*;", text, re.MULTILINE))
    cells = set(re.findall(r"^ [A-Za-z_]\w* ([A-Za-z_][\w$]*) \(", text, re.MULTILINE))
    taken = nets | cells
    renamed = {}
    for name in sorted(nets & cells):
        new = name + "_net"
        while new in taken:
            new += "_"
        taken.add(new)
        renamed[name] = new

    def rename(part):
        return IDENTIFIER.sub(lambda found: renamed.get(found.group(0), found.group(0)), part) if renamed else part

    out = []
    moved = set()
    for line in lines:
        header = re.match(r"^module ([A-Za-z_]\w*) \(", line)
        if header and header.group(1) in modules:
            line = f"module {modules[header.group(1)]} (" + line[header.end():]
        instance = INSTANCE.match(line)
        if instance:
            module, name = instance.group(2), instance.group(3)
            if name in instances:
                module = instances[name]
                moved.add(name)
            line = f" {module} {name} " + rename(instance.group(4))
        else:
            line = rename(line)
        out.append(line)
    missing = set(instances) - moved
    if missing:
        print(f"power_netlist: no instance {', '.join(sorted(missing))} in {args.input}")
        return 1
    with open(args.output, "w") as target:
        target.write("\n".join(out))
    print(f"power_netlist: {args.output}, {len(renamed)} nets renamed, {len(moved)} instances moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
