#!/usr/bin/env python3
"""Back-to-back throughput of the top bench: intervals between completions.

Makes an instrumented copy of tb/irc_top_tb.sv in OUT that prints the cycle of every
sts_evd_done pulse and of every transfer with m_axis_tlast, runs it with the simulator
and prints, for each case, every interval between consecutive completions after the
case's figure mark (MARK_EVD_FIGURE or MARK_BLOCK_FIGURE), their mean and their
minimum and maximum.  A completion is an sts_evd_done pulse for a decomposition and
the transfer of a block's last output beat for a block.

Cases: evd and blocks are the committed cases of tests/cases (their figures are the
bench's FIGURE evd_cycles and FIGURE block_cycles); evd_long and blocks_long are
generated in OUT/cases with model/gen_cases.py's Case: 16 covariances at sweep limit 4
with T = 0, rank modes 0 and 1 taking turns in pairs, and 33 blocks of one context whose
modulations run through every ordered pair twice.

Run from anywhere; the simulation runs in the repository root and writes only in OUT:

    python3 scripts/measure/throughput.py OUT [--case NAME ...]

Exits non-zero when the simulator fails, when the bench does not print BENCH PASS, or
when a case gives fewer than two completions after its mark.
"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tb", "irc_top_tb.sv")
DESIGN = os.path.join(ROOT, "designs", "irc_top.json")
SIM_EXTRA = ["tb/sram/fakeram7_256x32.sv", "tb/sram/fakeram7_64x256.sv", "tests/xprop/icg_cells.sv"]
THREADS = 4

# beats of a block's output packet for each modulation (doc/interface.rst, Output)
MODULATIONS = {4: "QPSK", 8: "16-QAM", 12: "64-QAM", 16: "256-QAM"}

# (text of tb/irc_top_tb.sv, replacement): each must occur exactly once
SUBSTITUTIONS = [
    # every transfer with m_axis_tlast, with the output beats so far
    ("    out_beats++;\n    if (m_axis_tlast === 1'b1) begin\n",
     "    out_beats++;\n    if (m_axis_tlast === 1'b1) begin\n"
     "      $display(\"THROUGHPUT block %0d %0d %0d\", cycle, out_beats, block_figure_on);\n"),
    # every sts_evd_done pulse
    ("    if (sts_evd_done === 1'b1) begin\n      e = evd_mem[evd_ptr];\n",
     "    if (sts_evd_done === 1'b1) begin\n"
     "      $display(\"THROUGHPUT evd %0d 0 %0d\", cycle, evd_figure_on);\n"
     "      e = evd_mem[evd_ptr];\n"),
    # cases outside tests/cases
    ("    case_dir = {\"tests/cases/\", test_name, \"/\"};\n",
     "    if (!$value$plusargs(\"case_dir=%s\", case_dir)) begin\n"
     "      case_dir = {\"tests/cases/\", test_name, \"/\"};\n"
     "    end\n"),
]

# case: (kind of completion, folder or None for tests/cases, intervals the bench's FIGURE skips)
CASES = {
    "evd": ("evd", None, 0),
    "blocks": ("block", None, 1),
    "evd_long": ("evd", "generated", None),
    "blocks_long": ("block", "generated", None),
}


class Failure(Exception):
    pass


def instrument(out):
    with open(BENCH) as f:
        text = f.read()
    for old, new in SUBSTITUTIONS:
        count = text.count(old)
        if count != 1:
            raise Failure(f"tb/irc_top_tb.sv holds {count} copies of the text to instrument: {old.strip()!r}")
        text = text.replace(old, new)
    path = os.path.join(out, "irc_top_tb_throughput.sv")
    with open(path, "w") as f:
        f.write(text)
    files = os.path.join(out, "files.f")
    with open(DESIGN) as f:
        sources = json.load(f)["files"]
    with open(files, "w") as f:
        f.write("\n".join(sources + SIM_EXTRA) + "\n")
    return path, files


def generate(out, name):
    """Long back-to-back cases, written to OUT/cases/NAME with the model's expectations."""
    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import gen_cases as gc
    gc.CASES = os.path.join(out, "cases")
    if name == "evd_long":
        c = gc.Case(name, 202)
        c.reset()
        c.config(limit=4, rank_mode=0, rank_value=2, scale=16, t=0)
        c.drain()
        c.mark(gc.MARK_EVD_FIGURE)
        # rank modes 0, 0, 1, 1, ...: each of the four ordered pairs of modes four times
        for k in range(16):
            mode = k // 2 % 2
            c.config(limit=4, rank_mode=mode, rank_value=16 if mode else 2, scale=16, t=0)
            c.cov(c.covariance(1 + k % 4, 6000.0 + 1000.0 * k, 300.0 + 100.0 * (k % 5)), k % 3, k % 2)
    else:
        c = gc.Case(name, 203)
        c.reset()
        g = gc.setup_context(c, 0, limit=4)
        c.drain()
        c.mark(gc.MARK_BLOCK_FIGURE)
        # every ordered pair of modulations, twice (a de Bruijn sequence of order 2)
        pairs = [0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3]
        for mod in pairs + pairs + [0]:
            c.block(c.random_block(g, mod), mod, 0)
    c.end()
    c.write()
    return os.path.join(gc.CASES, name) + "/"


def simulate(out, bench, files, name, case_dir):
    cmd = ["poppy", "sim", "-f", files, "--timescale", "1ns/1ps", "--threads", str(THREADS),
           "--build-threads", str(THREADS), bench, "--top", "irc_top_tb", f"+test={name}"]
    if case_dir:
        cmd.append(f"+case_dir={case_dir}")
    log = os.path.join(out, f"{name}.log")
    with open(log, "w") as f:
        rc = subprocess.run(cmd, cwd=ROOT, stdout=f, stderr=subprocess.STDOUT).returncode
    with open(log) as f:
        text = f.read()
    if rc != 0:
        raise Failure(f"{name}: the simulator failed with exit code {rc}, see {log}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise Failure(f"{name}: the bench did not print BENCH PASS, see {log}")
    return text, log


def completions(text, kind):
    """(cycle, beats of its output packet) of each completion of the kind after the case's
    figure mark; the beats are 0 for a decomposition."""
    found = []
    beats = 0
    for m in re.finditer(r"^THROUGHPUT (\w+) (\d+) (\d+) (\d+)$", text, re.M):
        if m.group(1) != kind:
            continue
        size = int(m.group(3)) - beats if kind == "block" else 0
        beats = int(m.group(3))
        if m.group(4) == "1":
            found.append((int(m.group(2)), size))
    return found


def figure(text, kind):
    m = re.search(rf"^FIGURE {kind}_cycles (\d+)$", text, re.M)
    return int(m.group(1)) if m else None


def measure(out, bench, files, name):
    kind, source, skipped = CASES[name] if name in CASES else ("evd" if "evd" in name else "block", None, None)
    case_dir = generate(out, name) if source == "generated" else None
    text, log = simulate(out, bench, files, name, case_dir)
    found = completions(text, kind)
    what = "sts_evd_done pulses" if kind == "evd" else "blocks"
    if len(found) < 2:
        raise Failure(f"{name}: {len(found)} {what} after the figure mark, fewer than two, see {log}")
    intervals = [b[0] - a[0] for a, b in zip(found, found[1:])]
    mean = (found[-1][0] - found[0][0]) / len(intervals)
    print(f"{name}: {len(found)} {what} after the figure mark, {len(intervals)} intervals")
    if kind == "block":
        names = [MODULATIONS.get(size, f"{size} beats") for _, size in found]
        print(f"  modulations in stream order: {', '.join(names)}")
        print(f"  modulations mixed: {', '.join(sorted(set(names), key=list(MODULATIONS.values()).index))}")
        for k, d in enumerate(intervals):
            print(f"  interval {k + 1}: {d} cycles ({names[k + 1]} after {names[k]})")
        for mod in sorted(set(names)):
            same = [d for k, d in enumerate(intervals) if names[k] == mod and names[k + 1] == mod]
            if same:
                print(f"  {mod} after {mod}: {min(same)} to {max(same)} cycles")
    else:
        for k, d in enumerate(intervals):
            print(f"  interval {k + 1}: {d} cycles")
    print(f"  mean {mean:.1f} cycles, min {min(intervals)}, max {max(intervals)}")
    bench_figure = figure(text, "evd" if kind == "evd" else "block")
    if bench_figure is not None and skipped is not None:
        print(f"  bench FIGURE {kind}_cycles {bench_figure}: the largest of intervals {skipped + 1} to "
              f"{len(intervals)}")
    return mean, min(intervals), max(intervals)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="output folder for the instrumented bench, cases and logs")
    parser.add_argument("--case", action="append",
                        help=f"case to run (repeatable; default: {', '.join(CASES)})")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        bench, files = instrument(out)
        for name in args.case or list(CASES):
            measure(out, bench, files, name)
    except Failure as e:
        print(f"throughput.py: FAIL: {e}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
