#!/usr/bin/env python3
"""Give a SAIF file opened at a window's start the duration of that window."""

import argparse
import re
import sys

UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6, "ms": 1e-3, "s": 1.0}
TIMESCALE = re.compile(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us|ms|s)\s*\)")
DURATION = re.compile(r"\(DURATION\s+(\d+)\)")
HIGH = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--start-ns", type=float, required=True)
    args = parser.parse_args()

    step = None
    window = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if step is None:
                match = TIMESCALE.search(line)
                if match:
                    step = int(match.group(1)) * UNITS[match.group(2)]
            if window is None:
                match = DURATION.search(line)
                if match:
                    if step is None:
                        print("saif_window: no TIMESCALE before DURATION")
                        return 1
                    start = round(args.start_ns * 1e-9 / step)
                    window = int(match.group(1)) - start
                    if window <= 0:
                        print(f"saif_window: the dump ends at {match.group(1)}, before the window's start {start}")
                        return 1
                    line = DURATION.sub(f"(DURATION {window})", line)
            elif "(T0 " in line:
                line = HIGH.sub(lambda m: f"(T0 {max(window - int(m.group(2)), 0)}) (T1 {m.group(2)})", line)
            target.write(line)
    if window is None:
        print("saif_window: no DURATION found")
        return 1
    print(f"saif_window: duration {window} steps of {step:g} s from {args.start_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
