#!/usr/bin/env bash
# Every fault must make its gate-level run fail in the simulation itself.
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build/ufp}
make BUILD="$build" "$build/sim/ufp.v" "$build/sim/cells.v" > /dev/null || exit 2

status=0
for entry in si-moved:scan-sim:SCAN reset-cut:reset-sim:RESET; do
  IFS=: read -r fault target word <<< "$entry"
  folder=$build/cases/$fault
  rm -rf "$folder"
  python3 tests/cases/sim_faults.py "$fault" "$build/sim/ufp.v" "$folder/ufp.v" || exit 2

  if make BUILD="$build" SIM_NETLIST="$folder/ufp.v" SIM_DIR="$folder" "$target" > "$folder/make.log" 2>&1; then
    echo "FAIL $fault: $target passed"
    status=1
  elif grep -q "$word FAIL" "$folder"/*/run.log; then
    echo "ok   $fault: $target failed"
    { grep "^FAIL" "$folder/make.log"; grep -hv "warning\| 0 mismatches" "$folder"/*/run.log | head -4; } | sed 's/^/     /'
  else
    echo "FAIL $fault: $target stopped before its simulation judged it"
    tail -5 "$folder/make.log"
    status=1
  fi
done
exit $status
