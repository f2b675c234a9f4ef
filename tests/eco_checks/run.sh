#!/usr/bin/env bash
set -uo pipefail
start=$1
final=$2
cells=$3
lef=$4
out=$5
make_command=${ECO_CHECKS_MAKE:-make}
mkdir -p "$out"

# CASES
# name, check, text that the failure must print
cases=(
  "moved_unlisted eco-cells unlisted: moved"
  "resized_unlisted eco-cells unlisted: resized"
  "removed_unlisted eco-cells unlisted: removed"
  "wrong_master eco-cells listed as added eco_test_buffer"
  "unchanged_listed eco-cells listed but unchanged: moved"
  "unparsed_line eco-cells unparsed line"
  "truncated_def eco-cells has no complete COMPONENTS section"
  "pin_moved eco-lef differs: pin"
  "obstruction_dropped eco-lef differs: obstruction"
  "size_changed eco-lef differs: macro: 'SIZE"
)

run_check() {
  local check=$1 name=$2
  shift 2
  $make_command --no-print-directory "$check" ECO_START_DEF="$start" ECO_CHECKS_DIR="$out/$name" "$@" \
    > "$out/$name.$check.txt" 2>&1
}

failed=0
declare -A baseline
for check in eco-cells eco-lef; do
  if run_check "$check" good ECO_FINAL_DEF="$final" ECO_CELLS="$cells" ECO_LEF="$lef"; then
    baseline[$check]=pass
    echo "passes  good ($check)"
  else
    baseline[$check]=fail
    echo "FAILS   good ($check), see $out/good.$check.txt"
    failed=1
  fi
done

for entry in "${cases[@]}"; do
  read -r name check text <<< "$entry"
  if [[ ${baseline[$check]} != pass ]]; then
    echo "UNSHOWN $name: $check fails on the good inputs too"
    failed=1
    continue
  fi
  bad_def=$out/$name.def
  bad_cells=$out/$name.cells.txt
  bad_lef=$out/$name.lef
  if ! python3 tests/eco_checks/make_bad.py "$name" "$final" "$cells" "$lef" "$bad_def" "$bad_cells" "$bad_lef" \
      > "$out/$name.make_bad.log" 2>&1; then
    echo "UNSHOWN $name: the bad copy could not be made, see $out/$name.make_bad.log"
    failed=1
    continue
  fi
  if [[ $check == eco-lef ]]; then
    inputs=(ECO_FINAL_DEF="$final" ECO_CELLS="$cells" ECO_LEF="$bad_lef")
  else
    inputs=(ECO_FINAL_DEF="$bad_def" ECO_CELLS="$bad_cells" ECO_LEF="$lef")
  fi
  if run_check "$check" "$name" "${inputs[@]}"; then
    echo "MISSED  $name: $check passes"
    failed=1
  elif grep -qF -- "$text" "$out/$name.$check.txt"; then
    echo "fails   $name ($check): $(grep -F -m1 -- "$text" "$out/$name.$check.txt" | cut -c1-110)"
  else
    echo "MISSED  $name: $check fails without '$text', see $out/$name.$check.txt"
    failed=1
  fi
  rm -f "$bad_def"
done

if ((failed)); then
  echo "ECO CHECK TESTS FAIL"
  exit 1
fi
echo "ECO CHECK TESTS PASS"
