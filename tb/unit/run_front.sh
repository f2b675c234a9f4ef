#!/bin/bash
# Unit testbenches of ingest, footprint, planner and registers, in Verilator.
set -o pipefail
cd "$(dirname "$0")/../.."

BUILD=build/rtl_front
JOBS=${JOBS:-2}
SEED=${SEED:-1}
mkdir -p "$BUILD"

MODELS="sim/macros/ICGx1_ASAP7_75t_L.sv sim/macros/fakeregfile_64x64.sv"
COMMON="rtl/cce_clock_gate.sv rtl/cce_sync.sv rtl/cce_reset_sync.sv"

python3 tb/unit/planner_vectors.py "$BUILD" "$SEED" || exit 1

status=0
for bench in cce_ingest_tb cce_footprint_tb cce_planner_tb cce_regs_tb; do
  case $bench in
    cce_ingest_tb) unit="rtl/cce_ingest.sv" ;;
    cce_footprint_tb) unit="rtl/cce_footprint.sv rtl/cce_map_rf.sv" ;;
    cce_planner_tb) unit="rtl/cce_planner.sv rtl/cce_plan_rf.sv" ;;
    cce_regs_tb) unit="rtl/cce_regs.sv" ;;
  esac
  out=$BUILD/$bench
  if ! verilator --binary --timing --assert -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
      --top-module $bench -Mdir "$out" $MODELS $COMMON $unit tb/unit/$bench.sv > "$out.build.log" 2>&1; then
    echo "$bench: build failed, see $out.build.log"
    status=1
    continue
  fi
  timeout 600 "$out/V$bench" +verilator+seed+"$SEED" > "$out.log" 2>&1
  if grep -q "^PASS $bench" "$out.log"; then
    echo "$bench: PASS"
  else
    echo "$bench: FAIL"
    grep -E "^ERROR|FAIL" "$out.log" | head -10
    status=1
  fi
done
exit $status
