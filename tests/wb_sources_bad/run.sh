#!/bin/bash
# The source check must fail on a derived folder with a changed unit, a missing unit or the old wrapper.
set -uo pipefail
cd "$(dirname "$0")/../.."

REFERENCE=$1
DERIVED=$2
WORK=${3:-build/wb_sources_bad}
WRAPPER=wb/cce_pbuf_ram.sv
status=0

check_case() {
  local name=$1 expected=$2 folder=$3
  local log=$WORK/$name.log
  python3 scripts/check_sources.py "$REFERENCE" "$folder" --replaced "cce_pbuf_ram.sv=$WRAPPER" > "$log" 2>&1
  local result=$?
  if [ $result -eq 0 ]; then
    echo "FAIL $name: the check passed"
    status=1
  elif ! grep -qF "miss: $expected" "$log"; then
    echo "FAIL $name: the check failed without 'miss: $expected', see $log"
    status=1
  else
    echo "PASS $name: $(grep -m1 '^miss:' "$log")"
  fi
}

fresh_copy() {
  rm -rf "$WORK/$1"
  mkdir -p "$WORK"
  cp -r "$DERIVED" "$WORK/$1"
}

fresh_copy changed_unit
printf '\n' >> "$WORK/changed_unit/cce_scheduler.sv"
check_case changed_unit "cce_scheduler.sv differs from the reference" "$WORK/changed_unit"

fresh_copy missing_unit
rm "$WORK/missing_unit/cce_lane.sv"
check_case missing_unit "cce_lane.sv only in $REFERENCE" "$WORK/missing_unit"

fresh_copy old_wrapper
cp "$REFERENCE/cce_pbuf_ram.sv" "$WORK/old_wrapper/cce_pbuf_ram.sv"
check_case old_wrapper "cce_pbuf_ram.sv differs from $WRAPPER" "$WORK/old_wrapper"

exit $status
