#!/usr/bin/env bash
set -euo pipefail

routed=$1
work=$2
mode=${3:-}
base=$work/results/asap7/castro_cce/base
eco=$work/results/asap7/castro_cce/eco
logs=$work/logs/asap7/castro_cce/base

rm -rf "$work"
mkdir -p "$base"
cp "$routed/6_final.sdc" "$base/"

# PLANT
PLANT_INPUT=$routed/6_final.odb PLANT_OUTPUT=$base/6_final.odb PLANT_DEF=$base/6_final.def PLANT_NOTE=$work/planted.txt \
  make --no-print-directory eco-plant FLOW_WORK="$work" \
  || { tail -20 "$logs/plant.log"; echo "ECO PLANTED TEST FAIL: the plant did not run"; exit 1; }
grep '^PLANT' "$logs/plant.log"
pin=$(awk '$1 == "endpoint" { print $2 }' "$work/planted.txt")
if [[ -z $pin ]]; then
  echo "ECO PLANTED TEST FAIL: the plant named no endpoint"
  exit 1
fi

# The judge's verdict, MET or MISSED, in verdict; anything else stops the test.
judge() {
  local name=$1 def=$2
  JUDGE_DEF=$def JUDGE_PIN=$pin JUDGE_SPEF=$work/judge_$name.spef \
    make --no-print-directory eco-judge FLOW_WORK="$work" JUDGE_NAME="$name" \
    || { tail -20 "$logs/judge_$name.log"; exit 1; }
  grep '^JUDGE' "$logs/judge_$name.log"
  verdict=$(grep -E '^JUDGE (MET|MISSED)$' "$logs/judge_$name.log" | awk '{ print $2 }')
  if [[ $verdict != MET && $verdict != MISSED ]]; then
    echo "ECO PLANTED TEST FAIL: no verdict in $logs/judge_$name.log"
    exit 1
  fi
}

# The planted copy must miss, or the test proves nothing.
judge planted "$base/6_final.def"
if [[ $verdict != MISSED ]]; then
  echo "ECO PLANTED TEST FAIL: the planted copy meets timing, so nothing was planted"
  exit 1
fi

# ECO
make --no-print-directory flow-eco FLOW_WORK="$work" || { echo "ECO PLANTED TEST FAIL: the ECO stage failed"; exit 1; }
result=$eco/6_final.def
if [[ $mode == --bad ]]; then
  echo "judging the planted copy in place of the ECO result"
  result=$base/6_final.def
fi

judge eco "$result"
if [[ $verdict != MET ]]; then
  echo "ECO PLANTED TEST FAIL: the planted violation at $pin is still there"
  exit 1
fi
echo "ECO PLANTED TEST PASS: the planted violation at $pin is gone at every corner"
