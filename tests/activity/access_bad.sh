#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=$1
signoff_dir=$2
good_build=$3
# shellcheck source=tests/activity/judge.sh
source tests/activity/judge.sh

# CASES
# name, text that the failure must print
cases=(
  "wrong_module no single trace of u_map_rf.u_access_monitor"
  "pins_tied no read or no write counted"
  "cut_short did not reach BENCH PASS"
)

# The run cut short keeps the good binds and the good build. Every case edits binds.sv, which both
# partial-buffer wrappers share, and each run takes ACCESS_DESIGN, ACCESS_LIMITS and ACCESS_RTL from the
# caller, so the cases run on the design that the good run measured.
make_binds() {
  case $1 in
    wrong_module)
      sed 's/^bind cce_map_rf /bind cce_map_ram /' tests/activity/binds.sv > "$out/$1.sv" ;;
    pins_tied)
      sed '0,/{u_macro.ren_in, u_macro.wen_in}/ s//2'"'"'b00/' tests/activity/binds.sv > "$out/$1.sv" ;;
    *)
      return 0 ;;
  esac
  ! cmp -s "$out/$1.sv" tests/activity/binds.sv
}

for entry in "${cases[@]}"; do
  read -r name expected <<< "$entry"
  if ! make_binds "$name"; then
    not_made "$name"
    continue
  fi
  plusargs=()
  binds=$out/$name.sv
  build=$out/$name/verilator
  if [ "$name" = cut_short ]; then
    plusargs=(+access_stop_ns=3000)
    binds=tests/activity/binds.sv
    build=$good_build
  fi
  ACCESS_BUILD=$build tests/activity/macro_access.sh "$out/$name" "$signoff_dir" "$binds" "${plusargs[@]}" \
    > "$out/$name.txt" 2>&1
  judge "$name" $? "MACRO ACCESS" "$expected" "$out/$name.txt"
done

close_cases "MACRO ACCESS"
