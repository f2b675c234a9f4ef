#!/bin/bash
# The late-synchronizer bench must fail on a copy of the register unit with a hold one cycle short, on its cut-write check.
set -uo pipefail
cd "$(dirname "$0")/../.."

WORK=${1:-build/regs_late_bad}
RTL=${RTL:-rtl}
SEED=${SEED:-1}
mkdir -p "$WORK"

sed "s/HOLD_CYCLES = 3'd7/HOLD_CYCLES = 3'd6/" "$RTL/cce_regs.sv" > "$WORK/cce_regs.sv"
if cmp -s "$RTL/cce_regs.sv" "$WORK/cce_regs.sv"; then
  echo "FAIL late short hold: HOLD_CYCLES 7 not found in $RTL/cce_regs.sv"
  exit 1
fi

if ! verilator --binary --timing --assert -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module cce_regs_late_tb -Mdir "$WORK/obj" sim/macros/ICGx1_ASAP7_75t_L.sv "$RTL/cce_clock_gate.sv" \
    tb/unit/late_sync/cce_sync.sv tb/unit/late_sync/cce_reset_sync.sv "$WORK/cce_regs.sv" \
    tb/unit/cce_regs_late_tb.sv > "$WORK/build.log" 2>&1; then
  echo "FAIL late short hold: build failed, see $WORK/build.log"
  exit 1
fi

# With synchronizers that resolve late at random, a write cut less than seven
# clk periods after its edge n+1 turns the enable on. Without them the same
# check is not expected to fire, which the second run reports.
CUT_ERROR="less than seven clk periods"
"$WORK/obj/Vcce_regs_late_tb" +verilator+seed+"$SEED" +verilator+rand+reset+2 +error_limit=100000 \
  > "$WORK/late.log" 2>&1
"$WORK/obj/Vcce_regs_late_tb" +verilator+seed+"$SEED" +verilator+rand+reset+2 +error_limit=100000 \
  +late_sync=normal > "$WORK/normal.log" 2>&1
late_cuts=$(grep -c "^ERROR.*$CUT_ERROR" "$WORK/late.log")
normal_cuts=$(grep -c "^ERROR.*$CUT_ERROR" "$WORK/normal.log")
if grep -q "^PASS cce_regs_late_tb" "$WORK/late.log"; then
  echo "FAIL late short hold: the bench passed on HOLD_CYCLES 6"
  exit 1
fi
if [ "$late_cuts" -eq 0 ]; then
  echo "FAIL late short hold: the bench failed, but not on the cut-write check, see $WORK/late.log"
  exit 1
fi
echo "late short hold: $late_cuts cut-write errors with late synchronizers, $normal_cuts without them"
echo "PASS late short hold: $(grep -m1 "^ERROR.*$CUT_ERROR" "$WORK/late.log")"
