#!/bin/bash
# Register unit bench with synchronizers that can resolve one edge late, in Verilator, over several seeds.
set -o pipefail
cd "$(dirname "$0")/../.."

BUILD=${LATE_BUILD:-build/regs_late}
# A patched copy of the units can stand in for rtl/.
RTL=${RTL:-rtl}
JOBS=${JOBS:-4}
SEED=${SEED:-1}
RUNS=${RUNS:-3}
mkdir -p "$BUILD"

if ! verilator --binary --timing --assert -j "$JOBS" --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module cce_regs_late_tb -Mdir "$BUILD/obj" sim/macros/ICGx1_ASAP7_75t_L.sv "$RTL/cce_clock_gate.sv" \
    tb/unit/late_sync/cce_sync.sv tb/unit/late_sync/cce_reset_sync.sv "$RTL/cce_regs.sv" \
    tb/unit/cce_regs_late_tb.sv > "$BUILD/build.log" 2>&1; then
  echo "cce_regs_late_tb: build failed, see $BUILD/build.log"
  exit 1
fi

# Every flop starts from a random value of its seed, and the runs alternate
# between the two core periods. Further arguments go to the bench as
# plusargs, such as +late_sync=normal, and come first, so they win.
status=0
for ((run = 0; run < RUNS; run++)); do
  seed=$((SEED + run))
  period=$((run % 2 == 0 ? 870 : 943))
  log=$BUILD/seed$seed.log
  timeout 60 "$BUILD/obj/Vcce_regs_late_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 "$@" +clk_ps=$period \
    > "$log" 2>&1
  echo "seed $seed:"
  grep -E "^(cce_regs_late_tb:|late )" "$log" | sed 's/^/  /'
  if grep -q "^PASS cce_regs_late_tb" "$log"; then
    echo "cce_regs_late_tb seed $seed: PASS"
  else
    echo "cce_regs_late_tb seed $seed: FAIL, see $log"
    grep -E "^ERROR" "$log" | head -10
    status=1
  fi
done
exit $status
