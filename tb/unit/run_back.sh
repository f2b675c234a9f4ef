#!/bin/bash
# Builds and runs the back-half unit benches in Verilator: lane_tb, then back_tb at several lane counts.
set -eo pipefail
cd "$(dirname "$0")/../.."

BUILD=build/rtl_back
JOBS=${JOBS:-2}
BLOCKS=${BLOCKS:-1000}
mkdir -p "$BUILD"

# VECTORS
python3 tb/unit/lane_vectors.py --out "$BUILD/lane.hex"
python3 tb/unit/back_vectors.py --blocks "$BLOCKS" --seed 7 --out "$BUILD/vectors"

COMMON="rtl/cce_clock_gate.sv sim/macros/ICGx1_ASAP7_75t_L.sv"
BACK="$COMMON sim/macros/fakeram_256x128.sv sim/macros/fakeram7_64x256.sv rtl/cce_pbuf_ram.sv rtl/cce_obuf_ram.sv
      rtl/cce_lane.sv rtl/cce_packer.sv rtl/cce_scheduler.sv rtl/cce_output.sv tb/unit/back_tb.sv"

# LANE
verilator --binary --timing -j "$JOBS" -Wno-fatal --top-module lane_tb $COMMON rtl/cce_lane.sv tb/unit/lane_tb.sv \
  --Mdir "$BUILD/obj_lane" -o lane_tb > "$BUILD/lane_build.log"
"$BUILD/obj_lane/lane_tb" +vectors="$BUILD/lane.hex" +count=4555 | grep -E "PASS|FAIL"

# PACKER
failed=0
for lanes in 8 4; do
  python3 tb/unit/packer_vectors.py --blocks 300 --lanes $lanes --out "$BUILD/packer$lanes" > /dev/null
  verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -GLANES=$lanes \
    --top-module packer_tb $COMMON rtl/cce_packer.sv tb/unit/packer_tb.sv \
    --Mdir "$BUILD/obj_packer$lanes" -o packer_tb > "$BUILD/packer_build$lanes.log"
  for stall in 0 10 40; do
    result=$("$BUILD/obj_packer$lanes/packer_tb" +folder="$BUILD/packer$lanes" +blocks=300 \
             +cycles="$(wc -l < "$BUILD/packer$lanes/schedule.hex")" +stall=$stall 2>&1 | grep -E "PASS|FAIL|Error" | head -n 1) || true
    echo "packer lanes $lanes stall $stall: $result"
    if [[ "$result" != *"PASS packer_tb"* ]]; then
      failed=1
    fi
  done
done

# BACK HALF
for lanes in 8 7 6 5 4; do
  verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -GLANES=$lanes \
    --top-module back_tb $BACK --Mdir "$BUILD/obj_back$lanes" -o back_tb > "$BUILD/back_build$lanes.log"
  for run in "+open=4" "+open=16 +noise=50" "+ready=30 +open=16" "+serial=1" "+serial=1 +noise=100 +noise_bank=0" \
             "+serial=1 +noise=100 +noise_bank=1" "+idle=40 +ready=60 +noise=30"; do
    result=$("$BUILD/obj_back$lanes/back_tb" +vectors="$BUILD/vectors/blocks.hex" +blocks="$BLOCKS" $run 2>&1 \
             | grep -E "PASS|FAIL|Error|FIGURE (cycles|latency)" | tr '\n' ' ') || true
    echo "lanes $lanes $run: $result"
    if [[ "$result" != *"PASS back_tb"* ]]; then
      failed=1
    fi
  done
done
exit $failed
