#!/bin/bash
# The partial-buffer bench must pass the new wrapper and fail a copy with a swapped half or a wrong bank select.
set -uo pipefail
cd "$(dirname "$0")/../.."

WORK=${1:-build/pbuf_wb_bad}
WRAPPER=${NEW_WRAPPER:-wb/cce_pbuf_ram.sv}
mkdir -p "$WORK"
status=0

run_bench() {
  PBUF_BUILD=$WORK/$1 NEW_WRAPPER=$2 tb/unit/run_pbuf_wb.sh > "$WORK/$1.log" 2>&1
}

bad_case() {
  local name=$1 expected=$2
  local copy=$WORK/$name.sv
  if cmp -s "$WRAPPER" "$copy"; then
    echo "FAIL $name: the edit did not change $WRAPPER"
    status=1
    return
  fi
  if run_bench "$name" "$copy"; then
    echo "FAIL $name: the bench passed"
    status=1
  elif ! grep -qF "$expected" "$WORK/$name/run.log"; then
    echo "FAIL $name: the bench failed without '$expected', see $WORK/$name.log"
    status=1
  else
    echo "PASS $name: $(grep -m1 -F "$expected" "$WORK/$name/run.log")"
  fi
}

# GOOD WRAPPER
if run_bench good "$WRAPPER"; then
  echo "PASS good: $(grep -m1 '^PASS' "$WORK/good/run.log")"
else
  echo "FAIL good: the bench failed on $WRAPPER, see $WORK/good.log"
  status=1
fi

# SWAPPED HALF
# Bank 1 takes the two halves of its write data in the wrong order.
sed '/u_bank1 (/,/);/ s/\.wd_in   (wr_data)/.wd_in   ({wr_data[127:0], wr_data[255:128]})/' "$WRAPPER" > "$WORK/swapped_half.sv"
bad_case swapped_half "rd_data bits 255:128 differ: bank 1"

# WRONG BANK SELECT
# Bank 1 decodes its read select from the write bank.
sed 's/(rd_en & (rd_bank == 1.(b)))/(rd_en \& ((b == 1 ? wr_bank : rd_bank) == 1'"'"'(b)))/' "$WRAPPER" > "$WORK/wrong_select.sv"
bad_case wrong_select "bank_select[1] differs"

exit $status
