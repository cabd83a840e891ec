#!/bin/bash
# One power run: its windows, its gate-level runs and its power at TT
set -euo pipefail

# usage: power_run.sh NAME KIND PLUSARGS OUT
# KIND is full, quarter or idle (power_windows.py).  MEASURE_RTL_BENCH names
# the RTL bench, MEASURE_GATE the folder with one gate-level bench per trace
# group (GROUP/obj/power_tb), MEASURE_GROUPS the groups, MEASURE_READER the
# VCD reader and MEASURE_NETS the netlists that were simulated.  The groups'
# simulations run side by side, one thread each.
name=$1
kind=$2
plusargs=$3
out=$4
here=$(dirname "$0")
run=$out/$name
python=${MEASURE_PYTHON:-python3}
rtl_bench=${MEASURE_RTL_BENCH:?}
gate=${MEASURE_GATE:?}
groups=${MEASURE_GROUPS:?}
reader=${MEASURE_READER:?}
rm -rf "$run"
mkdir -p "$run"

# Windows, from the RTL run's events
# shellcheck disable=SC2086
"$rtl_bench" $plusargs +period_ns=0.8889 > "$run/rtl.log" 2>&1 || true
if ! "$python" "$here/power_windows.py" "$run/rtl.log" --kind "$kind" --name "$name" > "$run/windows.txt"; then
  cat "$run/windows.txt"
  exit 1
fi
read -r dump_start dump_end < <(awk '$1 == "dump" { print $3, $5 }' "$run/windows.txt")
mapfile -t windows < <(awk '$1 == "window" { print $2 ":" $12 ":" $14 }' "$run/windows.txt")
mapfile -t names < <(awk '$1 == "window" { print $2 }' "$run/windows.txt")
if [ -z "${dump_start:-}" ] || [ "${#windows[@]}" -eq 0 ]; then
  echo "power: $name: no windows in $run/windows.txt"
  exit 1
fi

# Gate-level runs, one per trace group, each dump read through a pipe
begun=$(date +%s)
pids=()
for group in $groups; do
  folder=$run/groups/$group
  mkdir -p "$folder"
  rm -f "$folder/dump.vcd"
  mkfifo "$folder/dump.vcd"
  (
    "$reader" "$folder/" "${windows[@]}" < "$folder/dump.vcd" > "$folder/reader.log" 2>&1 &
    reader_pid=$!
    # shellcheck disable=SC2086
    "$gate/$group/obj/power_tb" $plusargs +period_ns=0.8889 +dump="$folder/dump.vcd" \
      +dump_start_ps="$dump_start" +dump_end_ps="$dump_end" > "$folder/gate.log" 2>&1 || true
    # a run that never opened its dump leaves the reader waiting for a writer
    timeout 5 bash -c ": > '$folder/dump.vcd'" 2> /dev/null || true
    status=0
    wait $reader_pid || status=$?
    rm -f "$folder/dump.vcd"
    exit $status
  ) &
  pids+=($!)
done
failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
for group in $groups; do
  folder=$run/groups/$group
  if [ $failed -ne 0 ] || ! grep -q "^vcd_activity: .* windows" "$folder/reader.log"; then
    echo "power: $name: the gate-level run of group $group or its reader failed ($folder/gate.log, $folder/reader.log)"
    tail -3 "$folder/gate.log" "$folder/reader.log"
    exit 1
  fi
  if grep -q "^MISMATCH" "$folder/gate.log"; then
    echo "power: $name: the gate-level run of group $group has bench mismatches ($folder/gate.log)"
    exit 1
  fi
  "$python" "$here/power_windows.py" "$run/rtl.log" --kind "$kind" --gate "$folder/gate.log" > "$folder/events.txt" || {
    cat "$folder/events.txt"
    exit 1
  }
done
repeats=$(cat "$run"/groups/*/reader.log | sed -n 's/.* \([0-9]*\) repeated changes in a time step/\1/p' | awk '{ s += $1 } END { print s + 0 }')
if [ "$repeats" -ne 0 ]; then
  echo "power: $name: the dumps changed bits twice in a time step ($repeats times); two signals may share a trace code"
  exit 1
fi

# Each window's activity of the whole block
for window in "${names[@]}"; do
  arguments=()
  for group in $groups; do
    arguments+=(--group "$group=$run/groups/$group/$window.saif")
  done
  "$python" "$here/power_merge.py" "${arguments[@]}" --out "$run/$window.saif" > "$run/$window.merge.log" || {
    cat "$run/$window.merge.log"
    exit 1
  }
done
rm -f "$run"/groups/*/*.saif
events=$(head -1 "$run/groups/${groups%% *}/events.txt")
printf 'run %s\nkind %s\nplusargs %s\ngroups %s\nsimulation_seconds %s\ngate_events %s\n' \
  "$name" "$kind" "$plusargs" "$groups" "$(($(date +%s) - begun))" "$events" > "$run/run.txt"

# Power at TT of every window in one session
MEASURE_RUN=$name MEASURE_REPORTS=$run MEASURE_WINDOWS="${names[*]}" \
  MEASURE_SCOPE=${MEASURE_SCOPE:-measure_power_tb/bench/dut} \
  ${PNR:?PNR names the layout tool (tools/tools.mk)} -exit "$here/power.tcl" > "$run/power.log" 2>&1 || {
  tail -20 "$run/power.log"
  exit 1
}
for window in "${names[@]}"; do
  if [ ! -s "$run/$window/power.json" ] || [ ! -s "$run/$window/instances.txt" ]; then
    echo "power: $name: no power of window $window ($run/power.log)"
    exit 1
  fi
done
echo "power: $name: ${#names[@]} windows (${names[*]}), gate-level events equal to the RTL run's, $(wc -w <<< "$groups") trace groups"
