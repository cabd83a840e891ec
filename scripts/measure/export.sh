#!/bin/bash
# Netlist and parasitics of one level for the measurements
#
# usage: export.sh LEVEL OUT [DATABASE]
# Sign-off's final netlist and parasitics are taken where a whole run left
# them; otherwise the flow's latest database of the level (or DATABASE) is
# exported.  OUT/LEVEL.source names what was taken.
set -euo pipefail

level=$1
out=$2
database=${3:-}
here=$(dirname "$0")
signoff=build/signoff/$level
mkdir -p "$out"

record() {
  printf 'level %s\ndatabase %s\ndatabase_mtime %s\nparasitics %s\n' \
    "$level" "$(readlink -f "$1")" "$(date -u -r "$1" '+%Y-%m-%d %H:%M:%S UTC')" "$2" > "$out/$level.source"
}

# up to date: the same file with the same time as last time
fresh() {
  [ -f "$out/$level.source" ] && [ -f "$out/$level.v" ] &&
    grep -qx "database $(readlink -f "$1")" "$out/$level.source" &&
    grep -qx "database_mtime $(date -u -r "$1" '+%Y-%m-%d %H:%M:%S UTC')" "$out/$level.source"
}

if [ -z "$database" ] && [ -f "$signoff/layout/final.v" ] && ls "$signoff"/parasitics/*.spef > /dev/null 2>&1; then
  if fresh "$signoff/layout/final.v"; then
    echo "export: $level up to date ($signoff/layout/final.v)"
    exit 0
  fi
  rm -f "$out/$level".*
  cp "$signoff/layout/final.v" "$out/$level.v"
  for spef in "$signoff"/parasitics/*.spef; do
    name=$(basename "$spef" .spef | tr '[:upper:]' '[:lower:]')
    case $name in
      *slow* | *ss*) corner=SS ;;
      *fast* | *ff*) corner=FF ;;
      *typ* | *tt*) corner=TT ;;
      *) corner="" ;;
    esac
    if [ -n "$corner" ]; then
      cp "$spef" "$out/${level}_$corner.spef"
    fi
    cp "$spef" "$out/$level.spef"
  done
  record "$signoff/layout/final.v" "extracted by sign-off ($signoff/parasitics)"
  echo "export: $level from sign-off's final netlist and parasitics"
  exit 0
fi

if [ -z "$database" ]; then
  for stage in final eco route cts detail_place; do
    if [ -f "build/pnr/$level/$stage.odb" ]; then
      database=build/pnr/$level/$stage.odb
      break
    fi
  done
fi
if [ -z "$database" ] || [ ! -f "$database" ]; then
  echo "export: no database of $level"
  exit 1
fi
if fresh "$database"; then
  echo "export: $level up to date ($database)"
  exit 0
fi

libs=$(echo "source $here/common.tcl; puts [concat [measure_cell_libs SS] [measure_sram_libs]]" | tclsh)
if [ "$level" = irc_top ] && [ -f "${MEASURE_TILE_VIEWS:-build/pnr/irc_tile/views}/irc_tile_slow.lib" ]; then
  libs="$libs ${MEASURE_TILE_VIEWS:-build/pnr/irc_tile/views}/irc_tile_slow.lib"
fi
rm -f "$out/$level".*
MEASURE_DB=$database MEASURE_LEVEL=$level MEASURE_OUT=$out MEASURE_LIBS=$libs \
  ${PNR:?PNR names the layout tool (tools/tools.mk)} -exit "$here/export.tcl" > "$out/$level.export.log" 2>&1 || {
  tail -20 "$out/$level.export.log"
  exit 1
}
grep "^export:" "$out/$level.export.log"
