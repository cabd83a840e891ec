#!/bin/bash
# The flow's latest database of a level: final, eco, route, cts or detailed placement
# usage: latest_db.sh LEVEL [DATABASE]; a given DATABASE wins
set -euo pipefail
level=$1
if [ -n "${2:-}" ]; then
  echo "$2"
  exit 0
fi
for stage in final eco route cts detail_place; do
  if [ -f "build/pnr/$level/$stage.odb" ]; then
    echo "build/pnr/$level/$stage.odb"
    exit 0
  fi
done
echo "latest_db: no database of $level under build/pnr/$level" >&2
exit 1
