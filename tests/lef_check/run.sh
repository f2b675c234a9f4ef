#!/usr/bin/env bash
set -uo pipefail
reference=$1
layout=$2
out=$3
mkdir -p "$out"

# CASES
# name, text that the failure must print
cases=(
  "pin_moved differs: pin"
  "size_changed differs: macro: 'SIZE"
  "pin_renamed only in the layout"
  "direction_changed DIRECTION OUTPUT"
  "unparsed_line unparsed line"
)

failed=0
if python3 scripts/compare_lef.py "$reference" "$layout" > "$out/good.txt" 2>&1; then
  echo "passes  good"
else
  echo "FAILS   good, see $out/good.txt"
  failed=1
fi

for entry in "${cases[@]}"; do
  read -r name text <<< "$entry"
  if ! python3 tests/lef_check/make_bad.py "$name" "$layout" "$out/$name.lef" > "$out/$name.make_bad.log" 2>&1; then
    echo "UNSHOWN $name: the bad copy could not be made, see $out/$name.make_bad.log"
    failed=1
    continue
  fi
  if python3 scripts/compare_lef.py "$reference" "$out/$name.lef" > "$out/$name.txt" 2>&1; then
    echo "MISSED  $name: the check passes"
    failed=1
  elif grep -qF -- "$text" "$out/$name.txt"; then
    echo "fails   $name: $(grep -F -m1 -- "$text" "$out/$name.txt" | cut -c1-110)"
  else
    echo "MISSED  $name: the check fails without '$text', see $out/$name.txt"
    failed=1
  fi
done

if ((failed)); then
  echo "LEF CHECK TESTS FAIL"
  exit 1
fi
echo "LEF CHECK TESTS PASS: ${#cases[@]} bad abstracts fail"
