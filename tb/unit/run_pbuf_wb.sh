#!/bin/bash
# Unit testbench of the partial-block buffer wrapper against release 1.5's, in Verilator.
set -o pipefail
cd "$(dirname "$0")/../.."

BUILD=${PBUF_BUILD:-build/pbuf_wb}
# A patched copy of release 1.5's sources can stand in for rtl/.
REF_RTL=${REF_RTL:-rtl}
NEW_WRAPPER=${NEW_WRAPPER:-wb/cce_pbuf_ram.sv}
SEED=${SEED:-1}
JOBS=${JOBS:-4}
mkdir -p "$BUILD"

# REFERENCE UNDER ITS OWN NAME
sed 's/^module cce_pbuf_ram (/module cce_pbuf_ram_ref (/' "$REF_RTL/cce_pbuf_ram.sv" > "$BUILD/cce_pbuf_ram_ref.sv" || exit 1
if cmp -s "$REF_RTL/cce_pbuf_ram.sv" "$BUILD/cce_pbuf_ram_ref.sv"; then
  echo "pbuf_wb_tb: FAIL, module cce_pbuf_ram not found in $REF_RTL/cce_pbuf_ram.sv"
  exit 1
fi

MODELS="sim/macros/ICGx1_ASAP7_75t_L.sv sim/macros/fakeram_256x128.sv sim/macros/fakeram7_256x256.sv"

# Unknown values are random, so data that neither side defines differs between them.
if ! verilator --binary --timing --assert -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module pbuf_wb_tb -Mdir "$BUILD/obj" $MODELS "$REF_RTL/cce_clock_gate.sv" \
    "$BUILD/cce_pbuf_ram_ref.sv" "$NEW_WRAPPER" tb/unit/pbuf_wb_tb.sv > "$BUILD/build.log" 2>&1; then
  echo "pbuf_wb_tb: FAIL, build failed, see $BUILD/build.log"
  exit 1
fi

timeout 60 "$BUILD/obj/Vpbuf_wb_tb" +verilator+seed+"$SEED" +verilator+rand+reset+2 > "$BUILD/run.log" 2>&1
grep -E "^(cycles|scan_en cycles|addresses)" "$BUILD/run.log"
if grep -q "^PASS pbuf_wb_tb" "$BUILD/run.log"; then
  grep "^PASS pbuf_wb_tb" "$BUILD/run.log"
  exit 0
fi
echo "pbuf_wb_tb: FAIL, see $BUILD/run.log"
grep -E "^ERROR" "$BUILD/run.log" | head -10
exit 1
