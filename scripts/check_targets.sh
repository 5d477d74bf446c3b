#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/ufp}
layout=${LAYOUT_DEF:-$build/6_final.def}
start=${START_DEF:-$build/3_pdn.def}
floorplan=${FLOORPLAN_DEF:-$build/1_floorplan.def}
idle=${IDLE_POWER:-$build/power/idle.txt}
workload=${WORKLOAD_POWER:-$build/power/workload.txt}
clock=${CLOCK_REPORT:-$build/reports/$(basename "$layout" .def)_clock.rpt}
leakage=${LEAKAGE_REPORT:-$build/power/leakage_SS.txt}
python=${PYTHON:-python3}
grade=${GRADE:-ufp}
spare_map=${SPARE_MAP:-doc/spare_map.csv}

failed=()

# target INPUTS COMMAND...: runs the command when every input is there
target() {
  local name=$1 inputs=$2
  shift 2
  local input missing=()
  for input in $inputs; do
    [[ -s $input ]] || missing+=("$input")
  done
  echo "== $name"
  if ((${#missing[@]})); then
    echo "FAIL $name: no ${missing[*]}"
    failed+=("$name")
  elif ! "$@"; then
    failed+=("$name")
  fi
}

target vt "$layout" "$python" scripts/check_vt.py "$layout"
target size "$layout $start" "$python" scripts/check_size.py "$layout" --start "$start"
target gating "$layout" "$python" scripts/check_gating.py "$layout"
target power "$layout $idle $workload" "$python" scripts/check_power_ratio.py "$idle" "$workload" --layout "$layout" --grade "$grade"
target clock "$clock" "$python" scripts/check_clock.py "$clock" --grade "$grade"
target leakage "$leakage" "$python" scripts/check_leakage.py "$leakage" --grade "$grade"
target spares "$layout $floorplan $spare_map ${SPARES_USED:-}" "$python" scripts/check_spares.py "$layout" --start "$floorplan" \
  --map "$spare_map" ${SPARES_USED:+--used "$SPARES_USED"}

if ((${#failed[@]})); then
  echo "target checks: ${#failed[@]} of 7 failed (${failed[*]})"
  exit 1
fi
echo "target checks: 7 of 7 passed"
