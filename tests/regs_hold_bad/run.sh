#!/bin/bash
# The register unit's bench must fail on a copy of the unit with a hold one cycle short.
set -uo pipefail
cd "$(dirname "$0")/../.."

WORK=${1:-build/regs_hold_bad}
mkdir -p "$WORK"

sed "s/HOLD_CYCLES = 3'd7/HOLD_CYCLES = 3'd6/" rtl/cce_regs.sv > "$WORK/cce_regs.sv"
if cmp -s rtl/cce_regs.sv "$WORK/cce_regs.sv"; then
  echo "FAIL short hold: HOLD_CYCLES 7 not found in rtl/cce_regs.sv"
  exit 1
fi

if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module cce_regs_tb \
    -Mdir "$WORK/obj" sim/macros/ICGx1_ASAP7_75t_L.sv rtl/cce_clock_gate.sv rtl/cce_sync.sv \
    rtl/cce_reset_sync.sv "$WORK/cce_regs.sv" tb/unit/cce_regs_tb.sv > "$WORK/build.log" 2>&1; then
  echo "FAIL short hold: build failed, see $WORK/build.log"
  exit 1
fi
"$WORK/obj/Vcce_regs_tb" +verilator+seed+1 > "$WORK/run.log" 2>&1
if grep -q "^PASS cce_regs_tb" "$WORK/run.log"; then
  echo "FAIL short hold: the bench passed on HOLD_CYCLES 6"
  exit 1
fi
if ! grep -q "enable taken up at clk edge 9 after reg_ack" "$WORK/run.log"; then
  echo "FAIL short hold: the bench failed, but not on the take-up edge, see $WORK/run.log"
  exit 1
fi
echo "PASS short hold: $(grep -m1 "^ERROR" "$WORK/run.log")"
