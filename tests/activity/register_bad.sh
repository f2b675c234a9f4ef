#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=$1
netlist=$2
activity=$3
instances=$4
# shellcheck source=tests/activity/judge.sh
source tests/activity/judge.sh

# CASES
# name, text that the failure must print
cases=(
  "activity_garbled is not an activity line"
  "netlist_statement unparsed statement"
  "clock_driver has no buffer, inverter or clock gate as its driver"
  "instances_short has no power for"
)

make_bad() {
  local name=$1
  cp "$netlist" "$out/$name.v"
  cp "$activity" "$out/$name.tcl"
  cp "$instances" "$out/$name.tsv"
  case $name in
    activity_garbled)
      sed -i '1000 s/.*/set "::so::activity(clk)" {2.1e+09}/' "$out/$name.tcl" ;;
    netlist_statement)
      sed -i '0,/^ wire /s//  celltype;\n wire /' "$out/$name.v" ;;
    clock_driver)
      sed -i -E '0,/^ BUFx[0-9]+f?_ASAP7_75t_[A-Z]+ clkbuf_leaf_/s//  AND2x2_ASAP7_75t_L clkbuf_leaf_/' "$out/$name.v" ;;
    instances_short)
      awk -F'\t' '!dropped && $2 ~ /^SDFH/ {dropped = 1; next} {print}' "$instances" > "$out/$name.tsv" ;;
  esac
  ! { cmp -s "$out/$name.v" "$netlist" && cmp -s "$out/$name.tcl" "$activity" && cmp -s "$out/$name.tsv" "$instances"; }
}

for entry in "${cases[@]}"; do
  read -r name expected <<< "$entry"
  if ! make_bad "$name"; then
    not_made "$name"
    continue
  fi
  python3 scripts/register_activity.py --netlist "$out/$name.v" --activity "$out/$name.tcl" \
    --instances "$out/$name.tsv" > "$out/$name.txt" 2>&1
  judge "$name" $? "REGISTER ACTIVITY" "$expected" "$out/$name.txt"
  rm -f "$out/$name.v" "$out/$name.tcl" "$out/$name.tsv"
done

close_cases "REGISTER ACTIVITY"
