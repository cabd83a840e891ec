#!/bin/bash
# One gate-level power run
set -euo pipefail

# usage: power_run.sh NAME PLUSARGS OUT
# MEASURE_RTL_BENCH, MEASURE_GATE_BENCH and MEASURE_READER name the RTL bench,
# the gate-level bench and the VCD reader; MEASURE_NETS the netlists that were
# simulated; MEASURE_COPIES (FROM=TO ...) scopes standing for undumped ones;
# MEASURE_WINDOW_BLOCKS, when set, a window of that many whole output blocks
# after the first block's end instead of the bench's window.
name=$1
plusargs=$2
out=$3
here=$(dirname "$0")
run=$out/$name
rtl_bench=${MEASURE_RTL_BENCH:?}
gate_bench=${MEASURE_GATE_BENCH:?}
reader=${MEASURE_READER:?}
blocks=${MEASURE_WINDOW_BLOCKS:-}
rm -rf "$run"
mkdir -p "$run"

# Window of the run, from the RTL bench
# shellcheck disable=SC2086
"$rtl_bench" $plusargs +period_ns=0.8889 > "$run/rtl.log" 2>&1 || true
bench_start=$(sed -n 's/^FIGURE window_start_ns //p' "$run/rtl.log" | head -1)
bench_end=$(sed -n 's/^FIGURE window_end_ns //p' "$run/rtl.log" | head -1)
if ! grep -q "^BENCH PASS" "$run/rtl.log" || [ -z "$bench_start" ] || [ -z "$bench_end" ]; then
  echo "power: $name: the RTL bench gave no passing run with a window ($run/rtl.log)"
  exit 1
fi
start=$bench_start
end=$bench_end
window="the bench's window"
if [ -n "$blocks" ]; then
  # block ends inside the bench's window; the first one opens the window
  mapfile -t ends < <(awk -v s="$bench_start" -v e="$bench_end" '$1 == "MEASURE" && $2 == "block_end_ns" && $3 > s && $3 <= e { print $3 }' "$run/rtl.log")
  if [ "${#ends[@]}" -le "$blocks" ]; then
    echo "power: $name: ${#ends[@]} block ends in the bench's window, too few for $blocks blocks after the first"
    exit 1
  fi
  start=${ends[0]}
  end=${ends[$blocks]}
  window="$blocks whole output blocks after the first block's end, within the bench's window $bench_start to $bench_end ns"
fi

# Gate-level run over the window, its dump read through a pipe
rm -f "$run/dump.vcd" "$run/window.saif"
mkfifo "$run/dump.vcd"
# shellcheck disable=SC2086
"$reader" "$end" ${MEASURE_COPIES:-} < "$run/dump.vcd" > "$run/window.saif" 2> "$run/activity.log" &
reader_pid=$!
begun=$(date +%s)
# shellcheck disable=SC2086
"$gate_bench" $plusargs +period_ns=0.8889 +dump="$run/dump.vcd" \
  +window_start_ns="$start" +window_end_ns="$end" > "$run/gate.log" 2>&1 || true
reader_status=0
wait $reader_pid || reader_status=$?
rm -f "$run/dump.vcd"
if ! grep -q "^MEASURE window" "$run/gate.log" || [ "$reader_status" -ne 0 ] || ! grep -q "^vcd_activity:" "$run/activity.log"; then
  echo "power: $name: the gate-level run or its activity did not reach the window's end ($run/gate.log, $run/activity.log)"
  exit 1
fi
mismatches=$(grep -c "^MISMATCH" "$run/gate.log" || true)
repeats=$(sed -n 's/.* \([0-9]*\) repeated changes in a time step/\1/p' "$run/activity.log")
printf 'run %s\nplusargs %s\nwindow_start_ns %s\nwindow_end_ns %s\nwindow %s\ngate_mismatches %s\nrepeated_changes %s\nsimulation_seconds %s\ncopies %s\n' \
  "$name" "$plusargs" "$start" "$end" "$window" "$mismatches" "${repeats:-unknown}" "$(($(date +%s) - begun))" \
  "${MEASURE_COPIES:-none}" > "$run/run.txt"

# Power at TT
MEASURE_RUN=$name MEASURE_REPORTS=$run MEASURE_ACTIVITY=$run/window.saif \
  MEASURE_SCOPE=${MEASURE_SCOPE:-measure_power_tb/bench/dut} \
  ${PNR:?PNR names the layout tool (tools/tools.mk)} -exit "$here/power.tcl" > "$run/power.log" 2>&1 || {
  tail -20 "$run/power.log"
  exit 1
}
echo "power: $name window $start to $end ns ($window), $mismatches gate-level mismatches"
