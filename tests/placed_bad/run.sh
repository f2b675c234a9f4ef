#!/bin/bash
# Each broken copy of a placed DEF must fail scripts/check_placed.tcl on its own item.
set -eo pipefail
def=$1
work=$2
mkdir -p "$work"

expect_fail() {
  local name=$1 item=$2 copy=$3
  local log="$work/$name.log"
  if DEF_FILE=$copy QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/check_placed.tcl > "$log" 2>&1; then
    echo "FAIL $name: the check passed on a broken copy"
    return 1
  fi
  if ! grep -q "^FAIL $item" "$log"; then
    echo "FAIL $name: the check failed, but not on $item"
    return 1
  fi
  echo "PASS $name: fails on $item"
}

# OVERLAPPING MACROS
# The odd output-buffer macro is moved onto the even one.
even=$(grep -m1 -oE 'u_macro_even fakeram7_64x256 \+ FIXED \( [0-9]+ [0-9]+ \)' "$def" | grep -oE '\( [0-9]+ [0-9]+ \)')
sed -E "s/(u_macro_odd fakeram7_64x256 \+ FIXED )\( [0-9]+ [0-9]+ \)/\1$even/" "$def" > "$work/overlap.def"
expect_fail overlap placed_macros "$work/overlap.def"

# CELL OFF ITS ROW
# One placed cell is moved off its row and out of the die.
sed -E '0,/\+ PLACED \( ([0-9]+) ([0-9]+) \)/s//+ PLACED ( \1 \2135 )/' "$def" > "$work/offrow.def"
expect_fail offrow placed_cells "$work/offrow.def"

# SUPPLY WITHOUT WIRES
# The supply net keeps its connections but loses every wire.
awk '/^SPECIALNETS/ {inside = 1} /^END SPECIALNETS/ {inside = 0}
     inside && /^ *- VDD/ {cut = 1; print; next}
     cut && /^ *(\+ ROUTED|NEW) / {if (/;$/) {print "      ;"; cut = 0}; next}
     {print}' "$def" > "$work/nowires.def"
expect_fail nowires supply_VDD "$work/nowires.def"

echo "PLACED CHECK TESTS PASS"
