#!/bin/bash
# The spare check on an ECO's layout must fail without the ECO's change list, and with a list that names a
# cell that is no spare.
set -o pipefail
check=$1 def=$2 side=$3 flags=$4 changes=$5 out=$6
mkdir -p "$out"

status=0
expect() {
  local name=$1 says=$2
  shift 2
  if env $check --def "$def" --side "$side" --flags "$flags" "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL $name: the check passed"
    status=1
  elif grep -q -- "$says" "$out/$name.log"; then
    echo "PASS $name: fails on $(grep -m1 -- "$says" "$out/$name.log" | cut -c1-150)"
  else
    echo "FAIL $name: the check failed without '$says'"
    tail -3 "$out/$name.log"
    status=1
  fi
}

expect no_list "is loaded"
grep -v '^spare ' "$changes" > "$out/foreign.txt"
echo "spare spare_c99_nand2_0 NAND2x1_ASAP7_75t_L 0.000 0.000" >> "$out/foreign.txt"
expect foreign "spare_c99_nand2_0 is not a spare" --used "$out/foreign.txt"

[[ $status == 0 ]] && echo "ECO SPARE TESTS PASS" || echo "ECO SPARE TESTS FAIL"
exit $status
