#!/bin/bash
# Netlists for the power runs
set -euo pipefail

# usage: power_nets.sh OUT [TILE_DATABASE] [TOP_DATABASE]
out=$1
tile_database=${2:-}
top_database=${3:-}
here=$(dirname "$0")
mkdir -p "$out"

"$here/export.sh" irc_tile "$out" $tile_database
if "$here/export.sh" irc_top "$out" $top_database; then
  exit 0
fi

# A routed top with shorts: its parasitics as the flow's final stage extracts them
log=$out/irc_top.export.log
faults=$(sed -n 's/.*RCX-0577\] \([0-9]*\) faults.*/\1/p' "$log" | head -1)
database=$(sed -n 's/^read \([^ ]*\.odb\) .*/\1/p' "$log" | head -1)
if [ -z "$faults" ] || [ -z "$database" ]; then
  echo "power: the top's export failed for another reason than wiring faults ($log)"
  exit 1
fi
MEASURE_DB=$database MEASURE_OUT=$out MEASURE_FAULTS=$faults \
  ${PNR:?PNR names the layout tool (tools/tools.mk)} -exit "$here/power_extract.tcl" > "$out/irc_top.extract.log" 2>&1 || {
  tail -20 "$out/irc_top.extract.log"
  exit 1
}
grep "^power_extract:" "$out/irc_top.extract.log"
