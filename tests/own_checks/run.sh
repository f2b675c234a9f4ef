#!/usr/bin/env bash
set -uo pipefail
good=$1
out=$2
shift 2
checks=${*:-scan-shift netlist-x vt-share clock-tree hold-buffers}
make_command=${OWN_CHECKS_MAKE:-make}
mkdir -p "$out"

# CASES
# name, check, text that the failure must print
cases=(
  "scan_cut scan-shift problem: chain 3"
  "scan_enable_low scan-shift has SE from elsewhere than scan_en"
  "scan_clock_inverted scan-shift SCAN SHIFT FAIL"
  "reset_open netlist-x NETLIST X FAIL"
  "vt_slvt vt-share is over the limit"
  "vt_truncated vt-share components of"
  "clock_leaf_weak clock-tree CLOCK TREE FAIL at"
  "clock_tree_weak clock-tree CLOCK TREE FAIL at slow"
  "clock_spef_partial clock-tree have no parasitics"
  "hold_dangling hold-buffers HOLD BUFFERS FAIL"
  "hold_constant hold-buffers nothing launches into it"
  "hold_crossing hold-buffers launched on"
)

run_check() {
  local check=$1 def=$2 name=$3
  shift 3
  $make_command --no-print-directory "$check" OWN_CHECKS_DEF="$def" OWN_CHECKS_DIR="$out/$name" "$@" \
    > "$out/$name.$check.txt" 2>&1
}

# The clock tree of the good layout read with the parasitics of its clock nets left out.
spef_without_clock_nets() {
  local spef=${CLOCK_TREE_SPEF//\{corner\}/SS}
  [[ -r $spef ]] || { echo "no parasitics in $spef"; return 1; }
  awk '/^\*NAME_MAP/ {names = 1} names && $2 ~ /^clknet_/ {drop[$1] = 1}
       /^\*D_NET/ {skip = ($2 in drop)} !skip {print} /^\*END/ {skip = 0}' "$spef" > "$out/$1.spef"
}

make_bad() {
  local name=$1 bad=$out/$name.def
  case $name in
    vt_slvt)
      sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/ ([A-Z][A-Za-z0-9]*)_ASAP7_75t_L / \1_ASAP7_75t_SL /' "$good" > "$bad" ;;
    vt_truncated)
      awk '/^COMPONENTS/ {inside = 1} inside && /^ *- / && ++count == 1000 {exit} {print}' "$good" > "$bad" ;;
    clock_spef_partial)
      cp "$good" "$bad" && spef_without_clock_nets "$name" ;;
    *)
      CASE=$name GOOD_DEF=$good BAD_DEF=$bad openroad -no_init -exit -threads 4 tests/own_checks/make_bad.tcl \
        > "$out/$name.make_bad.log" 2>&1 || { tail -5 "$out/$name.make_bad.log"; return 1; } ;;
  esac
}

failed=0
declare -A baseline
for check in $checks; do
  if run_check "$check" "$good" good; then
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
  [[ " $checks " == *" $check "* ]] || continue
  if [[ ${baseline[$check]:-} != pass ]]; then
    echo "UNSHOWN $name: $check fails on the good layout too"
    failed=1
    continue
  fi
  if ! make_bad "$name"; then
    echo "UNSHOWN $name: the bad copy could not be made"
    failed=1
    continue
  fi
  extra=()
  [[ -f $out/$name.spef ]] && extra=(CLOCK_TREE_SPEF="$out/$name.spef")
  if run_check "$check" "$out/$name.def" "$name" "${extra[@]}"; then
    echo "MISSED  $name: $check passes"
    failed=1
  elif grep -q -- "$text" "$out/$name.$check.txt"; then
    echo "fails   $name ($check): $(grep -m1 -- "$text" "$out/$name.$check.txt" | cut -c1-110)"
  else
    echo "MISSED  $name: $check fails without '$text', see $out/$name.$check.txt"
    failed=1
  fi
  rm -f "$out/$name.def" "$out/$name.spef"
done

if ((failed)); then
  echo "OWN CHECK TESTS FAIL"
  exit 1
fi
echo "OWN CHECK TESTS PASS"
