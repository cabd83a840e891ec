#!/usr/bin/env python3
"""Power windows of a bench run, placed on its workload events.

The RTL run of the power bench (scripts/measure/power_tb.sv) prints one line
per event with the bench's cycle, the number of the rising edge at which the
event is sampled.  A window [A, B) holds the rising edges A to B - 1; in time
it runs from a quarter period before edge A to a quarter period before edge B,
where no signal changes.

full     A full-load window is one block period in steady state, from the
         output end of one vector block to the output end of the next
         (cycles E(k-1) + 1 to E(k)), for every block k whose period holds
         no other packet than vector blocks and no decomposition result, and
         whose next block's packet ended before the period began, so that
         the array never waits for input in it.  The first block (its
         period begins with the run) and the last one (no block follows it)
         give none.
quarter  A quarter-load window is one whole period of the quarter run, from
         the header of one vector block to the header of the next
         (S(j) to S(j+1)); after the last block, the same length from its
         header.  The period must be the same between every two blocks, each
         window must hold its own block's output end and no other packet,
         and the run must last to the end of the last window.  Each is split
         for diagnosis into its busy part (to the block's output end) and the
         rest.
idle     The idle window holds IDLE_CYCLES rising edges from IDLE_AFTER
         cycles after the last beat of the run's last input packet, a
         configuration; no packet, output or decomposition result falls in it.

The bench's own window (its marks, printed in whole ns) is given as well, as
an information window of each run.  Exit 1 when the run does not allow the
windows of its kind.
"""

import argparse
import math
import re
import sys

EVENT = re.compile(r"^MEASURE (packet_start|packet_end|block_end|evd_done) cycle (\d+)(?: kind (\d+) ctx (\d+))?$")
EDGE = re.compile(r"^MEASURE (edge|last_edge) cycle (\d+) ps (\d+)$")
MARK = re.compile(r"^FIGURE (window_start_ns|window_end_ns) (\d+)$")
KIND_CONFIG = 1
KIND_BLOCK = 4


class RunError(Exception):
    pass


def read_run(path):
    """Events, clock and bench marks of a run's log."""
    events = []
    edges = []
    last = None
    marks = {}
    passed = False
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if line.startswith("BENCH PASS"):
                passed = True
            found = EVENT.match(line)
            if found:
                kind = int(found.group(3)) if found.group(3) else None
                events.append((found.group(1), int(found.group(2)), kind))
                continue
            if line.startswith("MEASURE ") and not line.startswith(("MEASURE dump", "MEASURE edge", "MEASURE last_edge")):
                raise RunError(f"{path}: unparsed line: {line}")
            found = EDGE.match(line)
            if found:
                if found.group(1) == "edge":
                    edges.append((int(found.group(2)), int(found.group(3))))
                else:
                    last = (int(found.group(2)), int(found.group(3)))
                continue
            found = MARK.match(line)
            if found:
                marks[found.group(1)] = int(found.group(2))
    return {"events": events, "edges": edges, "last": last, "marks": marks, "passed": passed}


class Clock:
    def __init__(self, run, path):
        if len(run["edges"]) < 2 or run["last"] is None:
            raise RunError(f"{path}: the clock's first two rising edges or its last are missing")
        (c0, t0), (c1, t1) = run["edges"][:2]
        if c1 != c0 + 1 or t1 <= t0:
            raise RunError(f"{path}: the first two rising edges are not consecutive")
        self.c0, self.t0, self.period = c0, t0, t1 - t0
        cl, tl = run["last"]
        if self.edge_ps(cl) != tl:
            raise RunError(f"{path}: the period of {self.period} ps did not hold: edge {cl} at {tl} ps, "
                           f"not {self.edge_ps(cl)} ps")
        self.last = cl

    def edge_ps(self, cycle):
        return self.t0 + (cycle - self.c0) * self.period

    def boundary_ps(self, cycle):
        """Time a quarter period before rising edge cycle."""
        return self.edge_ps(cycle) - self.period // 4

    def cycle_after_ns(self, ns):
        """First rising edge after a time given in whole ns (rounded)."""
        return self.c0 + math.ceil((ns * 1000 + 500 - self.t0) / self.period)

    def cycle_before_ns(self, ns):
        """First rising edge after the last one that can precede a time given in whole ns."""
        return self.c0 + math.floor((ns * 1000 - 500 - self.t0) / self.period) + 1


def inside(events, start, end, names=None):
    return [event for event in events if start <= event[1] < end and (names is None or event[0] in names)]


def full_windows(events):
    ends = [cycle for name, cycle, _ in events if name == "block_end"]
    block_packets = [(cycle, name) for name, cycle, kind in events if name == "packet_end" and kind == KIND_BLOCK]
    windows = []
    notes = []
    if len(ends) < 3:
        raise RunError(f"{len(ends)} output blocks; a full-load period needs a block before it and one after it")
    for k in range(1, len(ends) - 1):
        start, end = ends[k - 1] + 1, ends[k] + 1
        # the packet of block k + 1 (0-based index k + 1 among blocks) ended before the period
        if k + 1 >= len(block_packets):
            notes.append(f"block {k + 1}: no packet of the next block")
            continue
        next_end = block_packets[k + 1][0]
        others = [event for event in inside(events, start, end)
                  if event[0] == "evd_done" or (event[0].startswith("packet") and event[2] != KIND_BLOCK)]
        if next_end >= start:
            notes.append(f"block {k + 1}: the next block's packet ended at cycle {next_end}, inside the period")
            continue
        if others:
            notes.append(f"block {k + 1}: the period holds {others[0][0]} at cycle {others[0][1]}")
            continue
        windows.append((f"full_{k + 1}", "full", start, end, f"block {k + 1} of {len(ends)}, output ends at cycles "
                        f"{ends[k - 1]} and {ends[k]}"))
    if not windows:
        raise RunError("no full-load period in steady state: " + "; ".join(notes))
    return windows, notes


def quarter_windows(events, clock):
    starts = [cycle for name, cycle, kind in events if name == "packet_start" and kind == KIND_BLOCK]
    ends = [cycle for name, cycle, _ in events if name == "block_end"]
    if len(starts) < 2:
        raise RunError(f"{len(starts)} vector blocks; a quarter-load period needs two")
    periods = [b - a for a, b in zip(starts, starts[1:])]
    if max(periods) - min(periods) > 2:
        raise RunError(f"the block headers are not evenly spaced: periods {periods} cycles")
    period = periods[0]
    windows = []
    for j, start in enumerate(starts):
        end = start + period
        if end > clock.last:
            raise RunError(f"the run ends at cycle {clock.last}, before the end of quarter period {j + 1} at {end}")
        own = [cycle for cycle in ends if start <= cycle < end]
        if len(own) != 1:
            raise RunError(f"quarter period {j + 1} ({start} to {end}) holds {len(own)} output block ends, not 1")
        found = inside(events, start, end, {"packet_start", "packet_end", "evd_done"})
        # the block's own header and last beat are the first two of these
        own_packet = found[:2] == [("packet_start", start, KIND_BLOCK)] + [
            event for event in found[1:2] if event[0] == "packet_end" and event[2] == KIND_BLOCK]
        others = found[2:] if own_packet and len(found) >= 2 else found
        if others:
            raise RunError(f"quarter period {j + 1} holds {others[0][0]} at cycle {others[0][1]}")
        windows.append((f"quarter_{j + 1}", "quarter", start, end,
                        f"block {j + 1} of {len(starts)}, header at cycle {start}, period {period} cycles"))
        windows.append((f"quarter_{j + 1}_busy", "info", start, own[0] + 1,
                        f"busy part of quarter period {j + 1}: header to output end"))
        windows.append((f"quarter_{j + 1}_rest", "info", own[0] + 1, end,
                        f"rest of quarter period {j + 1}: output end to the next header"))
    return windows, [f"quarter period {period} cycles"]


def idle_windows(events, clock, after, cycles):
    packets = [event for event in events if event[0] == "packet_end"]
    if not packets:
        raise RunError("no input packet; the idle run must hold a configuration")
    last = packets[-1]
    if last[2] != KIND_CONFIG:
        raise RunError(f"the last input packet is of kind {last[2]}, not a configuration")
    start = last[1] + after + 1
    end = start + cycles
    if end > clock.last:
        raise RunError(f"the run ends at cycle {clock.last}, before the idle window's end at {end}")
    found = inside(events, start, end)
    if found:
        raise RunError(f"the idle window holds {found[0][0]} at cycle {found[0][1]}")
    return [("idle_1", "idle", start, end, f"{cycles} cycles from {after} cycles after the configuration's "
             f"last beat at cycle {last[1]}")], []


def bench_window(run, clock, name):
    marks = run["marks"]
    if "window_start_ns" not in marks or "window_end_ns" not in marks:
        return []
    start = clock.cycle_after_ns(marks["window_start_ns"])
    end = clock.cycle_before_ns(marks["window_end_ns"])
    if end <= start:
        return []
    return [(f"{name}_bench", "info", start, end, f"the bench's window, {marks['window_start_ns']} to "
             f"{marks['window_end_ns']} ns")]


def compare(rtl, gate, until):
    """Events of a gate-level run against the RTL run's, up to cycle until."""
    first = [event for event in rtl["events"] if event[1] < until]
    second = [event for event in gate["events"] if event[1] < until]
    if first != second:
        for a, b in zip(first + [None] * len(second), second + [None] * len(first)):
            if a != b:
                raise RunError(f"gate-level events differ from the RTL run's: {a} against {b}")
    return len(first)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("log", help="log of the RTL run")
    parser.add_argument("--kind", required=True, choices=["full", "quarter", "idle"])
    parser.add_argument("--name", help="run name, for the bench's window (default: the kind)")
    parser.add_argument("--idle-after", type=int, default=100)
    parser.add_argument("--idle-cycles", type=int, default=8000)
    parser.add_argument("--gate", help="log of a gate-level run to compare with the RTL run up to the dump's end")
    args = parser.parse_args()

    try:
        run = read_run(args.log)
        if not run["passed"]:
            raise RunError(f"{args.log}: the RTL run did not pass")
        clock = Clock(run, args.log)
        if args.gate:
            gate = read_run(args.gate)
            dump = None
            with open(args.gate) as source:
                for line in source:
                    found = re.match(r"^MEASURE dump (\d+) to (\d+) ps$", line)
                    if found:
                        dump = int(found.group(2))
            if dump is None:
                raise RunError(f"{args.gate}: the gate-level run did not reach the dump's end")
            # events sampled before the last rising edge of the dump
            until = (dump - clock.t0) // clock.period + clock.c0
            count = compare(run, gate, until)
            print(f"power_windows: {count} events of the gate-level run equal the RTL run's up to cycle {until}")
            return 0
        if args.kind == "full":
            windows, notes = full_windows(run["events"])
        elif args.kind == "quarter":
            windows, notes = quarter_windows(run["events"], clock)
        else:
            windows, notes = idle_windows(run["events"], clock, args.idle_after, args.idle_cycles)
        windows += bench_window(run, clock, args.name or args.kind)
    except (OSError, RunError) as error:
        print(f"power_windows: {args.kind}: {error}; FAIL")
        return 1

    print(f"clock period_ps {clock.period} first_edge_cycle {clock.c0} first_edge_ps {clock.t0} last_edge_cycle {clock.last}")
    for note in notes:
        print(f"note {note}")
    for name, role, start, end, text in windows:
        print(f"window {name} role {role} start_cycle {start} end_cycle {end} cycles {end - start} "
              f"start_ps {clock.boundary_ps(start)} end_ps {clock.boundary_ps(end)} ; {text}")
    first = min(clock.boundary_ps(start) for _, _, start, _, _ in windows)
    last = max(clock.boundary_ps(end) for _, _, _, end, _ in windows)
    print(f"dump start_ps {first - clock.period} end_ps {last + clock.period}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
