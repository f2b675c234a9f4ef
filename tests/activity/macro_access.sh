#!/bin/bash
set -eo pipefail
cd "$(dirname "$0")/../.."

out=$1
signoff_dir=$2
binds=${3:-tests/activity/binds.sv}
shift 3 || shift $#
threads=${THREADS:-4}
design=${ACCESS_DESIGN:-design.json}
limits=${ACCESS_LIMITS:-signoff/castro_cce.limits.toml}
mkdir -p "$out"

# FILE LIST
# ACCESS_RTL names a copy of the design's RTL folder to build instead, such as an ECO's patched copy. The bench
# stays the same. The partial buffer's binds follow from the design's macros.
python3 - "$out" "$binds" "${ACCESS_RTL:-}" "$design" <<'PYTHON'
import json
import os
import sys

sys.path.insert(0, "tests/activity")
from macro_access import InputError, partial_buffer  # noqa: E402

out, binds, rtl, design_path = sys.argv[1:5]
design = json.load(open(design_path))
bench = design["bench"]
folders = {os.path.dirname(path) for path in design["files"]}
if len(folders) != 1:
    sys.exit("%s lists its RTL from more than one folder" % design_path)
folder = folders.pop()
sources = [(rtl or folder) + path[len(folder):] for path in design["files"]]
try:
    pbuf_binds = partial_buffer(design_path)[1]["binds"]
except InputError as error:
    sys.exit(str(error))
models = ["sim/macros/%s.sv" % macro for macro in design["macros"]] + ["sim/macros/ICGx1_ASAP7_75t_L.sv"]
monitors = ["tests/activity/access_monitor.sv", binds, pbuf_binds]
with open(out + "/files.f", "w") as files:
    files.write("\n".join(sources + models + bench["files"] + monitors) + "\n")
workload = [words for words in bench["plusargs"] if words.split() == ["+test=workload"]]
if len(workload) != 1:
    sys.exit("%s's bench has no single +test=workload run" % design_path)
with open(out + "/run.txt", "w") as run:
    run.write("%s +period_ns=%s\n" % (workload[0], design["clocks"][0]["period_ns"]))
with open(out + "/top.txt", "w") as top:
    top.write(bench["top"] + "\n")
PYTHON
top=$(cat "$out/top.txt")

# BUILD
# A build is reused while its sources and options are the same, so the harness's own test can run the
# good build again with other plusargs.
build=${ACCESS_BUILD:-$out/verilator}
options="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module $top"
version=$(verilator --version)
mkdir -p "$build"
{ echo "$version $options"; xargs sha256sum < "$out/files.f"; } > "$out/inputs.txt"
if ! cmp -s "$out/inputs.txt" "$build/inputs.txt" || [ ! -x "$build/V$top" ]; then
  rm -f "$build/inputs.txt"
  # shellcheck disable=SC2086
  verilator $options -j "$threads" -Mdir "$build" -f "$out/files.f" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" > "$out/build.log" 2>&1 || {
    grep -E "%Error" "$out/build.log" | head -n 20 >&2
    echo "MACRO ACCESS FAIL the build failed, see $out/build.log"
    exit 1
  }
  cp "$out/inputs.txt" "$build/inputs.txt"
fi

# RUN
rm -rf "$out/trace"
mkdir -p "$out/trace"
# shellcheck disable=SC2046
"$build/V$top" $(cat "$out/run.txt") +access_trace="$out/trace" "$@" > "$out/run.log" 2>&1 || true
grep -E "^(FIGURE|BENCH|ACCESS)" "$out/run.log" || true

# TABLES
python3 tests/activity/macro_access.py --trace "$out/trace" --log "$out/run.log" \
  --activity "$signoff_dir/activity/activity.tcl" --instances "$signoff_dir/power/instances.tsv" \
  --lib "$signoff_dir"/power/macro*.lib --limits "$limits" --report "$signoff_dir/report.json" \
  --run "${ACCESS_RUN:-}" --summary "$out/summary.tsv" --design "$design"
