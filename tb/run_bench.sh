#!/bin/bash
set -eo pipefail
cd "$(dirname "$0")/.."

BUILD=build/tb
JOBS=${JOBS:-3}
mkdir -p "$BUILD"

# KIT CLOCK GATE
# The kit's Verilog has only the RVT cell, so a run-time copy is renamed to
# the LVT cell that the clock gate wrapper instantiates.
: "${FLOW_HOME:=/opt/orfs/flow}"
KIT_SEQ=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v | head -n 1)
if [ ! -f "$KIT_SEQ" ]; then
  echo "run_bench: no ASAP7 sequential cell models under $FLOW_HOME" >&2
  exit 1
fi
awk '/^`ifdef _udp_def_altos_latch_/,/^`endif/' "$KIT_SEQ" > "$BUILD/icg_model.v"
awk '/^module ICGx1_ASAP7_75t_R/,/^endmodule/' "$KIT_SEQ" | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> "$BUILD/icg_model.v"
if ! grep -q "module ICGx1_ASAP7_75t_L" "$BUILD/icg_model.v"; then
  echo "run_bench: ICGx1_ASAP7_75t_R not found in $KIT_SEQ" >&2
  exit 1
fi

# FILE LIST AND RUNS
python3 - "$BUILD" <<'EOF'
import json
import sys

build = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
models = []
for macro in design.get("macros") or []:
    models.append("sim/macros/%s.sv" % macro)
files = design["files"] + models + [build + "/icg_model.v"] + bench["files"]
with open(build + "/files.f", "w") as out:
    out.write("\n".join(files) + "\n")
with open(build + "/runs.txt", "w") as out:
    out.write("\n".join(bench["plusargs"]) + "\n")
with open(build + "/period.txt", "w") as out:
    out.write("%s\n" % design["clocks"][0]["period_ns"])
EOF
PERIOD=$(cat "$BUILD/period.txt")
TOP=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# BUILD
# Verilator writes the C++ and its makefile, and make builds them with the
# options of tb/bench_build.mk. Objects built with other options are not
# reused, since make does not see a change of options.
build_failed() {
  grep -E "%Error|error:" "$BUILD/build.log" | head -n 20 >&2
  echo "run_bench: build failed, see $BUILD/build.log" >&2
  exit 1
}
start=$(date +%s.%N)
if ! cmp -s tb/bench_build.mk "$BUILD/verilator/bench_build.mk"; then
  rm -rf "$BUILD/verilator"
fi
verilator --cc --exe --main --timing -j "$JOBS" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$TOP" -Mdir "$BUILD/verilator" -f "$BUILD/files.f" > "$BUILD/build.log" 2>&1 || build_failed
cp tb/bench_build.mk "$BUILD/verilator/bench_build.mk"
verilated=$(date +%s.%N)
make -C "$BUILD/verilator" -f "V$TOP.mk" -f bench_build.mk -j "$JOBS" BENCH_TOP="$TOP" >> "$BUILD/build.log" 2>&1 \
  || build_failed
built=$(date +%s.%N)

# RUNS
run_one() {
  local args=$1
  local name
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  local log="$BUILD/$name.log"
  local start end last
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/verilator/V$TOP" $args +period_ns="$PERIOD" > "$log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  printf '%-28s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$last"
}
export -f run_one
export BUILD TOP PERIOD

if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > "$BUILD/selected.txt"
else
  cp "$BUILD/runs.txt" "$BUILD/selected.txt"
fi
xargs -P "$JOBS" -I{} bash -c 'run_one "{}"' < "$BUILD/selected.txt" | tee "$BUILD/summary.txt"
ran=$(date +%s.%N)

# TIMES
# The sign-off guide is on the runs' own times added up.
printf 'run_bench: verilated in %.1f s, built in %.1f s, %d runs in %.1f s, %.1f s together\n' \
  "$(echo "$verilated - $start" | bc)" "$(echo "$built - $verilated" | bc)" "$(wc -l < "$BUILD/summary.txt")" \
  "$(echo "$ran - $built" | bc)" "$(awk '{sum += $2} END {print sum}' "$BUILD/summary.txt")"
if grep -qv "BENCH PASS$" "$BUILD/summary.txt"; then
  exit 1
fi
