#!/bin/bash
# One power run: its window from the RTL bench, the gate-level simulation over
# that window with its VCD read as written into a SAIF, and the power of the
# flat block at TT
#
# usage: power_run.sh NAME PLUSARGS OUT
#   OUT/rtl/obj/power_tb and OUT/gate/obj/power_tb are the two simulations and
#   OUT/tool/vcd_activity the VCD reader; MEASURE_COPIES (FROM=TO ...) gives
#   scopes that were not dumped the activity of one that was
set -euo pipefail

name=$1
plusargs=$2
out=$3
here=$(dirname "$0")
run=$out/$name
mkdir -p "$run"

# Window of the run, from the RTL bench
# shellcheck disable=SC2086
"$out/rtl/obj/power_tb" $plusargs +period_ns=0.8889 > "$run/rtl.log" 2>&1 || true
start=$(sed -n 's/^FIGURE window_start_ns //p' "$run/rtl.log" | head -1)
end=$(sed -n 's/^FIGURE window_end_ns //p' "$run/rtl.log" | head -1)
if ! grep -q "^BENCH PASS" "$run/rtl.log" || [ -z "$start" ] || [ -z "$end" ]; then
  echo "power: $name: the RTL bench gave no passing run with a window ($run/rtl.log)"
  exit 1
fi

# Gate-level run over the window, its dump read through a pipe
rm -f "$run/dump.vcd" "$run/window.saif"
mkfifo "$run/dump.vcd"
# shellcheck disable=SC2086
"$out/tool/vcd_activity" "$end" ${MEASURE_COPIES:-} < "$run/dump.vcd" > "$run/window.saif" 2> "$run/activity.log" &
reader=$!
# shellcheck disable=SC2086
"$out/gate/obj/power_tb" $plusargs +period_ns=0.8889 +dump="$run/dump.vcd" \
  +window_start_ns="$start" +window_end_ns="$end" > "$run/gate.log" 2>&1 || true
wait $reader || true
rm -f "$run/dump.vcd"
if ! grep -q "^MEASURE window" "$run/gate.log" || ! grep -q "^vcd_activity:" "$run/activity.log"; then
  echo "power: $name: the gate-level run or its activity did not reach the window's end ($run/gate.log, $run/activity.log)"
  exit 1
fi
mismatches=$(grep -c "^MISMATCH" "$run/gate.log" || true)
printf 'run %s\nplusargs %s\nwindow_start_ns %s\nwindow_end_ns %s\ngate_mismatches %s\ncopies %s\n' \
  "$name" "$plusargs" "$start" "$end" "$mismatches" "${MEASURE_COPIES:-none}" > "$run/run.txt"

# Power at TT
MEASURE_RUN=$name MEASURE_REPORTS=$run MEASURE_ACTIVITY=$run/window.saif \
  MEASURE_SCOPE=${MEASURE_SCOPE:-measure_power_tb/bench/dut} \
  ${PNR:?PNR names the layout tool (tools/tools.mk)} -exit "$here/power.tcl" > "$run/power.log" 2>&1 || {
  tail -20 "$run/power.log"
  exit 1
}
echo "power: $name window $start to $end ns, $mismatches gate-level mismatches"
