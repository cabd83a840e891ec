#!/usr/bin/env python3
"""Back-to-back throughput of the top bench: intervals between completions.

Makes an instrumented copy of tb/irc_top_tb.sv in OUT that prints the cycle of every
sts_evd_done pulse, of every transfer with m_axis_tlast, of every cycle in which the
eigen unit takes a diagonal and of every swap of the array's job, runs it with the
simulator and prints, for each case, every interval between consecutive completions
after the case's figure mark (MARK_EVD_FIGURE or MARK_BLOCK_FIGURE), their mean and
their minimum and maximum.  A completion is an sts_evd_done pulse for a decomposition and
the transfer of a block's last output beat for a block.

For decompositions it also splits each interval into the array's job time, the change in
the unload of the diagonal (a pass that loads the next job, or one that loads nothing)
and the change in the eigen unit's time, and prints the array period, the mean over
sustained work (the intervals up to the third-to-last completion, since the last two
decompositions of a run are unloaded by passes that load nothing) and the bounds on a
single interval: the array period, plus the step between the two unload times where a
completion whose pass loaded nothing is followed by one whose pass loads, plus or minus
the eigen unit's spread (UNIT_SPREAD).  It fails when the job time moves, when the unload
takes more than two values or when the eigen unit's time moves by more than UNIT_SPREAD,
since the bounds' derivation excludes each.

Cases: evd and blocks are the committed cases of tests/cases (their figures are the
bench's FIGURE evd_cycles and FIGURE block_cycles).  The others are generated in
OUT/cases with model/gen_cases.py's Case:
- evd_long: 16 covariances at sweep limit 4 with T = 0, rank modes 0 and 1 taking turns in
  pairs, exponents from 0 to 15, two zero matrices, so that the eigen unit's time takes
  its shortest and longest values next to each other;
- evd_late: 12 such covariances at full rate but for a wait before the eighth, which then
  arrives after the sixth decomposition has left the array and before the seventh does;
- blocks_long: 33 blocks of one context whose modulations run through every ordered pair
  twice.

Run from anywhere; the simulation runs in the repository root and writes only in OUT:

    python3 scripts/measure/throughput.py OUT [--case NAME ...]
    python3 scripts/measure/throughput.py OUT --fails

Exits non-zero when the simulator fails, when the bench does not print BENCH PASS, when a
case gives fewer than two completions after its mark, or when a decomposition case breaks
the bounds' derivation as above.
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

# How far the eigen unit's time (rtl/irc_eig.sv, from taking a diagonal to evd_done) moves
# with the data: S_PRODUCT (8 cycles) and S_COUNT (17) run in rank mode 1 only, S_DIVIDE
# (25) is skipped when twice the noise sum is below 16 - rank, and S_SHIFT runs the
# exponent + 1 cycles for an exponent from 0 to 15.  Every other state has a fixed length.
UNIT_SPREAD = 8 + 17 + 25 + 15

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
    # every cycle in which the eigen unit takes a diagonal, and every swap of the array's job
    ("      check_status();\n    end\n",
     "      check_status();\n"
     "      if (dut.diag_valid === 1'b1) begin\n"
     "        $display(\"THROUGHPUT eig %0d 0 %0d\", cycle, evd_figure_on);\n"
     "      end\n"
     "      if (dut.swap_go === 1'b1) begin\n"
     "        $display(\"THROUGHPUT swap %0d 0 %0d\", cycle, evd_figure_on);\n"
     "      end\n"
     "    end\n"),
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
    "evd_late": ("evd", "generated", None),
}

# idle cycles of evd_late's stream before its eighth covariance: the seventh is taken once a
# buffer frees, about three array periods before the seventh decomposition ends, so the eighth
# is taken between the ends of the sixth and the seventh
LATE_WAIT = 24000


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
    import numpy as np
    gc.CASES = os.path.join(out, "cases")
    if name == "evd_long":
        c = gc.Case(name, 202)
        c.reset()
        c.config(limit=4, rank_mode=0, rank_value=2, scale=16, t=0)
        c.drain()
        c.mark(gc.MARK_EVD_FIGURE)
        # rank modes 0, 0, 1, 1, ...: each of the four ordered pairs of modes four times.  The
        # eigen unit's time is shortest for decompositions 2 and 5 (rank mode 0, exponent 0, a
        # zero matrix, whose noise sum skips the division) and longest for decompositions 3
        # and 4 (rank mode 1, exponent 15), so intervals 2 and 4 reach the bound's two ends.
        exponents = [9, 0, 15, 15, 0, 4, 15, 12, 3, 7, 15, 6, 1, 14, 11, 5]
        for k in range(16):
            mode = k // 2 % 2
            c.config(limit=4, rank_mode=mode, rank_value=16 if mode else 2, scale=16, t=0)
            if k in (1, 4):
                r = gc.words_of(np.zeros((16, 16)))
            else:
                r = c.covariance(1 + k % 4, 6000.0 + 1000.0 * k, 300.0 + 100.0 * (k % 5))
            c.cov(r, exponents[k], k % 2)
    elif name == "evd_late":
        c = gc.Case(name, 204)
        c.reset()
        c.config(limit=4, rank_mode=0, rank_value=2, scale=16, t=0)
        c.drain()
        c.mark(gc.MARK_EVD_FIGURE)
        # decomposition 8 arrives late, after decomposition 6 has left the array and before
        # decomposition 7 does: the pass that unloads decomposition 6 loads nothing.  The eigen
        # unit's time is shortest for decomposition 6 (rank mode 0, exponent 0, a zero matrix)
        # and longest for decomposition 7 (rank mode 1, exponent 15).
        exponents = [5, 11, 2, 8, 13, 0, 15, 6, 10, 3, 14, 7]
        for k in range(12):
            mode = 1 if k == 6 else 0
            if k == 7:
                c.wait(LATE_WAIT)
            c.config(limit=4, rank_mode=mode, rank_value=16 if mode else 2, scale=16, t=0)
            if k == 5:
                r = gc.words_of(np.zeros((16, 16)))
            else:
                r = c.covariance(1 + k % 4, 6000.0 + 1000.0 * k, 300.0 + 100.0 * (k % 5))
            c.cov(r, exponents[k], k % 2)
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


def events(text, what):
    """Cycles of the instrumented events of one kind after the case's figure mark."""
    return [int(m.group(1)) for m in re.finditer(rf"^THROUGHPUT {what} (\d+) 0 1$", text, re.M)]


def decompositions(text, found, log, name):
    """Splits each interval between decompositions into the array's job time, the change in
    the unload of the diagonal and the change in the eigen unit's time, and prints the mean
    over sustained work and the bounds on a single interval."""
    done = [cycle for cycle, _ in found]
    eig = events(text, "eig")
    swap = events(text, "swap")
    n = len(done)
    if len(eig) != n or len(swap) != n + 1:
        print(f"  array period and eigen unit: not analysed, the case gives {len(swap)} swaps and {len(eig)} "
              f"diagonals for {n} decompositions (needs {n + 1} and {n})")
        return
    period = [swap[k + 1] - swap[k] for k in range(n)]
    unload = [eig[k] - swap[k + 1] for k in range(n)]
    unit = [done[k] - eig[k] for k in range(n)]
    if min(unload) <= 0:
        raise Failure(f"{name}: a diagonal reached the eigen unit before its job left the array, see {log}")
    for k in range(n):
        print(f"  decomposition {k + 1}: array job {period[k]} cycles, diagonal to the eigen unit {unload[k]} cycles "
              f"after the job, sts_evd_done {unit[k]} cycles after that")
    for k in range(1, n):
        print(f"  split of interval {k}: {done[k] - done[k - 1]} = job {period[k]} + unload {unload[k] - unload[k - 1]:+d} "
              f"+ eigen unit {unit[k] - unit[k - 1]:+d}")
    if min(period) != max(period):
        raise Failure(f"{name}: the array's job time moves from {min(period)} to {max(period)} cycles, "
                      f"which the bounds' derivation excludes, see {log}")
    kinds = sorted(set(unload))
    if len(kinds) > 2:
        raise Failure(f"{name}: the unload of a diagonal takes {len(kinds)} values {kinds}, where the bounds' "
                      f"derivation allows two (a pass that loads the next job, and one that loads nothing), "
                      f"see {log}")
    spread = max(unit) - min(unit)
    if spread > UNIT_SPREAD:
        raise Failure(f"{name}: the eigen unit's time moves by {spread} cycles, more than the {UNIT_SPREAD} "
                      f"of its states, see {log}")
    p = period[0]
    print(f"  array period: {p} cycles for every four-sweep decomposition")
    fast = [k + 1 for k in range(n) if unload[k] == kinds[0]]
    if len(kinds) == 2:
        step = kinds[1] - kinds[0]
        print(f"  unload: {kinds[1]} cycles after the job where the pass loads the next job, {kinds[0]} where it "
              f"loads nothing ({step} cycles earlier), the latter for decompositions "
              f"{', '.join(str(k) for k in fast)}")
    else:
        step = 0
        print(f"  unload: {kinds[0]} cycles after the job for every decomposition")
    print(f"  eigen unit: {min(unit)} to {max(unit)} cycles, a spread of {spread} of the {UNIT_SPREAD} "
          f"that its states allow")
    if n >= 4:
        sustained = [done[k] - done[k - 1] for k in range(1, n - 2)]
        print(f"  sustained: mean {(done[n - 3] - done[0]) / (n - 3):.1f} cycles over intervals 1 to {n - 3} "
              f"(up to the third-to-last completion), min {min(sustained)}, max {max(sustained)}")
    else:
        print(f"  sustained mean: not measured, the case gives {n} decompositions (needs 4)")
    print(f"  bound: an interval between completions whose passes are of one kind is {p} +/- {UNIT_SPREAD}, "
          f"from {p - UNIT_SPREAD} to {p + UNIT_SPREAD} cycles")
    if step:
        print(f"  bound: an interval after a completion whose pass loaded nothing, where the next pass loads, is "
              f"{p} + {step} +/- {UNIT_SPREAD}, up to {p + step + UNIT_SPREAD} cycles; one where the next pass "
              f"loads nothing after a loading one is down to {p - step - UNIT_SPREAD}")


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
    if kind == "evd":
        decompositions(text, found, log, name)
    bench_figure = figure(text, "evd" if kind == "evd" else "block")
    if bench_figure is not None and skipped is not None:
        print(f"  bench FIGURE {kind}_cycles {bench_figure}: the largest of intervals {skipped + 1} to "
              f"{len(intervals)}")
    return mean, min(intervals), max(intervals)


def shift_event(text, what, index, delta):
    """The text with the cycle of the index-th event of the kind after the mark moved by delta."""
    matches = list(re.finditer(rf"^THROUGHPUT {what} (\d+) 0 1$", text, re.M))
    m = matches[index]
    line = f"THROUGHPUT {what} {int(m.group(1)) + delta} 0 1"
    return text[:m.start()] + line + text[m.end():]


def fails(out, bench, files):
    """Faulty copies of evd_long's events, each of which the decomposition analysis must refuse
    for its own reason; returns the number that it did not."""
    case_dir = generate(out, "evd_long")
    text, log = simulate(out, bench, files, "evd_long", case_dir)
    unit = [d - e for d, e in zip([c for c, _ in completions(text, "evd")], events(text, "eig"))]
    longest = unit.index(max(unit))
    faulty = [
        ("the fifth job one cycle longer", shift_event(text, "swap", 5, 1), "job time moves"),
        ("the third diagonal five cycles sooner", shift_event(text, "eig", 2, -5), "takes 3 values"),
        ("the longest eigen unit time one cycle longer", shift_event(text, "evd", longest, 1), "moves by 66"),
    ]
    missed = 0
    for what, bad, reason in faulty:
        try:
            decompositions(bad, completions(bad, "evd"), log, "evd_long")
        except Failure as e:
            if reason in str(e):
                print(f"fails: {what}: refused, as it must ({e})")
                continue
            print(f"fails: {what}: refused for another reason ({e})")
        else:
            print(f"fails: {what}: not refused")
        missed += 1
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="output folder for the instrumented bench, cases and logs")
    parser.add_argument("--case", action="append",
                        help=f"case to run (repeatable; default: {', '.join(CASES)})")
    parser.add_argument("--fails", action="store_true",
                        help="run evd_long and show the decomposition analysis refusing three faulty copies")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        bench, files = instrument(out)
        if args.fails:
            missed = fails(out, bench, files)
            if missed:
                print(f"throughput.py: FAIL: {missed} faulty copies not refused", file=sys.stderr)
                return 1
            return 0
        for name in args.case or list(CASES):
            measure(out, bench, files, name)
    except Failure as e:
        print(f"throughput.py: FAIL: {e}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
