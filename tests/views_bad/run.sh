#!/bin/bash
# Each bad input, planted in a copy of the built views, must fail make views-check on its own item.
set -eo pipefail
views=$(realpath "$1")
work=$(realpath -m "$2")
threads=${3:-4}

expect_fail() {
  local name=$1 says=$2 planter=$3 planted=$4
  local copy=$work/$name
  local log=$work/$name.log
  rm -rf "$copy"
  mkdir -p "$copy"

  # The netlist and the parasitics are only read, so the copy links them.
  ln -s "$views/castro_cce.v" "$views/castro_cce.spef" "$copy/"
  cp "$views"/castro_cce.lef "$views"/castro_cce_*.lib "$views"/castro_cce_*.sdc "$copy/"
  tclsh "$planter" "$copy/$planted" > "$log" 2>&1

  if make --no-print-directory views-check VIEWS_DIR="$copy" THREADS="$threads" >> "$log" 2>&1; then
    echo "FAIL $name: the check passed on a bad copy"
    return 1
  fi
  if ! grep -qF "$says" "$log"; then
    echo "FAIL $name: the check failed, but not with '$says'"
    tail -3 "$log"
    return 1
  fi
  echo "PASS $name: $(grep -F -m1 "$says" "$log")"
}

expect_fail moved_model_arc "miss: func SS frag_data[0] setup" tests/views_bad/move_arc.tcl castro_cce_SS.lib
expect_fail moved_budget "miss: func set_output_delay -max frag_ready" tests/views_bad/move_budget.tcl castro_cce_func.sdc
expect_fail moved_shift_arc "miss: shift FF scan_out[0] hold" tests/views_bad/move_shift_arc.tcl castro_cce_shift_FF.lib
echo "VIEWS CHECK TESTS PASS"
