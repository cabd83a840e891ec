#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells from their Liberty functions."""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import tempfile

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")

# Yosys leaves out the integrated clock gates, whose Liberty has a state table:
# a latch open while CLK is low holds ENA | SE, and GCLK is CLK and the latch.
CLOCK_GATE = """module {name}(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def liberty_files(platform, corner, flavors):
    directory = os.path.join(platform, "lib", "NLDM")
    files = []
    for flavor in flavors:
        for group in GROUPS:
            found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{flavor}VT_{corner}_nldm_2*.lib.gz")))
            if not found:
                raise FileNotFoundError(f"no {group} Liberty for {flavor}VT at {corner} in {directory}")
            files.append(found[0])
        files.append(os.path.join(directory, f"asap7sc7p5t_SEQ_{flavor}VT_{corner}_nldm_220123.lib"))
    return files


def untraced_internals(text):
    """Cell models whose internal signals are left out of waveform traces.

    Only the pins carry activity for power; the internal signals were four in
    five of the traced bits and slowed the dump and its reader.
    """
    modules = []
    for module in re.split(r"(?<=endmodule\n)", text):
        header = re.search(r"^module \w+\(([^)]*)\);", module, re.MULTILINE)
        if not header:
            modules.append(module)
            continue
        ports = {name.strip() for name in header.group(1).split(",")}
        lines = module.split("\n")
        internal = [index for index, line in enumerate(lines)
                    if (declared := re.match(r"\s*(wire|reg)\s+(\w+)\s*;", line)) and declared.group(2) not in ports]
        end = next(index for index, line in enumerate(lines) if line.startswith("endmodule"))
        if internal:
            lines.insert(end, "  /* verilator tracing_on */")
            lines.insert(internal[0], "  /* verilator tracing_off */")
        modules.append("\n".join(lines))
    return "".join(modules)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--flavors", default="L,SL")
    args = parser.parse_args()

    flavors = args.flavors.split(",")
    with tempfile.TemporaryDirectory() as scratch:
        commands = []
        clock_gates = []
        for path in liberty_files(args.platform, args.corner, flavors):
            plain = os.path.join(scratch, os.path.basename(path).removesuffix(".gz"))
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source, open(plain, "w") as target:
                liberty = source.read()
                target.write(liberty)
            clock_gates += re.findall(r"cell \((ICG\w+)\)", liberty)
            commands.append(f"read_liberty -ignore_miss_func {plain}")
        raw = os.path.join(scratch, "cells.v")
        commands.append(f"write_verilog -noattr {raw}")
        subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)
        with open(raw) as source:
            text = source.read()

    # Yosys's internal names start with an underscore, like the netlists' nets;
    # renamed so that tracing the nets does not trace them too.
    text = re.sub(r"\b_(\d+)_\b", r"cell_internal_\1", text)
    names = set(re.findall(r"^module (\w+)\(", text, re.MULTILINE))
    gates = [CLOCK_GATE.format(name=name) for name in sorted(set(clock_gates)) if name not in names]
    with open(args.output, "w") as target:
        target.write("// ASAP7 cell models from Liberty\n")
        target.write(untraced_internals(text + "".join(gates)))
    print(f"cell_models: {len(names) + len(gates)} cells in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
