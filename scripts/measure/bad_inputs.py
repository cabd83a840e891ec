#!/usr/bin/env python3
"""Faulty copies of the measurements' inputs, on which the measurements must fail."""

import argparse
import os
import re
import sys


def instance_span(text, name):
    """Start and end of the instance statement named name."""
    match = re.search(r"\birc_tile\s+" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise ValueError(f"no irc_tile instance {name}")
    end = text.index(";", match.end())
    return match.start(), end


def add_before_endmodule(text, lines):
    at = text.rindex("endmodule")
    return text[:at] + "".join(line + "\n" for line in lines) + text[at:]


def extra_register(text, tile, pin, clock):
    """A register on the first net of a tile input."""
    start, end = instance_span(text, tile)
    statement = text[start:end]
    match = re.search(r"\." + pin + r"\s*\(\s*\{?\s*(\\\S+\s|[A-Za-z_][\w$\[\]]*)", statement)
    if not match:
        raise ValueError(f"no connection of {tile}.{pin}")
    net = match.group(1).strip()
    statement = statement[:match.start(1)] + "measure_delayed " + statement[match.end(1):]
    text = text[:start] + statement + text[end:]
    return add_before_endmodule(text, [
        " wire measure_delayed;",
        f" DFFHQNx1_ASAP7_75t_L measure_extra_register (.CLK({clock}), .D({net}), .QN(measure_delayed));",
    ])


def clock_chain(text, tile, stages):
    """A chain of buffers in front of a tile's clock pin."""
    start, end = instance_span(text, tile)
    statement = text[start:end]
    match = re.search(r"\.clk\s*\(\s*(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\)", statement)
    if not match:
        raise ValueError(f"no clock connection of {tile}")
    net = match.group(1).strip()
    statement = statement[:match.start(1)] + f"measure_clock_{stages}" + statement[match.end(1):]
    text = text[:start] + statement + text[end:]
    lines = []
    previous = net
    for stage in range(1, stages + 1):
        lines.append(f" wire measure_clock_{stage};")
        lines.append(f" BUFx2_ASAP7_75t_L measure_clock_buffer_{stage} (.A({previous}), .Y(measure_clock_{stage}));")
        previous = f"measure_clock_{stage}"
    return add_before_endmodule(text, lines)


def spef_without_net(text):
    """A SPEF without the parasitics of its first net that joins a driver to a load."""
    for found in re.finditer(r"^\*D_NET (\S+) .*?^\*END\s*$", text, re.DOTALL | re.MULTILINE):
        block = found.group(0)
        connections = re.findall(r"^\*I \S+ ([IO]) ", block, re.MULTILINE)
        if "O" in connections and "I" in connections:
            index = found.group(1)
            name = re.search("^" + re.escape(index) + r" (\S+)$", text, re.MULTILINE)
            return text[:found.start()] + text[found.end():], name.group(1) if name else index
    raise ValueError("no net with a driver and a load in the SPEF")


def idle_as_busy(full, target):
    """An idle run folder whose windows are the full-load run's."""
    os.makedirs(target, exist_ok=True)
    lines = []
    with open(os.path.join(full, "windows.txt")) as source:
        for line in source:
            if line.startswith("window "):
                fields = line.split()
                if fields[3] == "full":
                    fields[3] = "idle"
                    line = " ".join(fields) + "\n"
                link = os.path.join(target, fields[1])
                if not os.path.lexists(link):
                    os.symlink(os.path.abspath(os.path.join(full, fields[1])), link)
            lines.append(line)
    if not any(" role idle " in line for line in lines):
        raise ValueError(f"no full-load window in {full}/windows.txt")
    with open(os.path.join(target, "windows.txt"), "w") as out:
        out.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["broadcast", "clock", "spef", "idle"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--clock-net", default="clk", help="clock net of the top, for the extra register")
    parser.add_argument("--stages", type=int, default=16)
    args = parser.parse_args()

    try:
        if args.kind == "idle":
            idle_as_busy(args.source, args.target)
            print(f"bad_inputs: {args.target} is an idle run with the full-load windows of {args.source}")
            return 0
        with open(args.source) as source:
            text = source.read()
        if args.kind == "broadcast":
            text = extra_register(text, "u_tile_r0c1", "arow_w_i", args.clock_net)
            what = "a register between u_tile_r0c0 and u_tile_r0c1 on the row's angle bus"
        elif args.kind == "clock":
            text = clock_chain(text, "u_tile_r3c3", args.stages)
            what = f"{args.stages} buffers in front of the clock pin of u_tile_r3c3"
        else:
            text, net = spef_without_net(text)
            what = f"no parasitics for net {net}, which has a driver and a load"
    except (OSError, ValueError) as error:
        print(f"bad_inputs: {error}")
        return 1
    with open(args.target, "w") as target:
        target.write(text)
    print(f"bad_inputs: {args.target} has {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
