mkdir -p "$out"
failed=0

# A bad case counts as failed only when its check exits non-zero and prints its failure line with the
# expected text.
judge() {
  local name=$1 status=$2 verdict=$3 expected=$4 log=$5
  if [ "$status" -ne 0 ] && grep -q "$verdict FAIL.*$expected" "$log"; then
    echo "fails   $name: $(grep -m 1 "$verdict FAIL" "$log")"
  else
    echo "PASSES  $name (exit $status), see $log"
    failed=1
  fi
}

not_made() {
  echo "not made $1: its inputs are the good ones"
  failed=1
}

close_cases() {
  if [ $failed -ne 0 ]; then
    echo "$1 TEST FAIL"
    exit 1
  fi
  echo "$1 TEST PASS"
}
