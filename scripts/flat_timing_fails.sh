#!/bin/bash
# flat timing must fail when u_bank1's clock arrives 200 ps late, when a spine path uses more than
# its bank port's budget while it meets setup, and when a bank port has no timed path
# options are passed on to flat_timing.sh, such as other netlists during development
set -u
cd "$(dirname "$0")/.."
mkdir -p build/flat

expect_failure() {
  local name=$1
  shift
  local out=build/flat/$name
  local log=build/flat/$name.log
  scripts/flat_timing.sh --corner SS --out $out --extra-sdc tests/cases/flat_$name.sdc "${options[@]}" > $log 2>&1
  local status=$?
  cat $log
  if [ $status -eq 0 ]; then
    echo "flat timing passed the case $name"
    return 1
  fi
  if [ ! -s $out/summary.txt ]; then
    echo "flat timing failed the case $name for another reason, no summary"
    return 1
  fi
  local pattern
  for pattern in "$@"; do
    grep -Eq "$pattern" $out/summary.txt || {
      echo "flat timing failed the case $name for another reason: no line matches '$pattern'"
      return 1
    }
  done
  echo "flat timing rejected the case $name as expected"
}

options=("$@")
failed=0
expect_failure late_bank_clock '^(insertion_max +u_bank1 .* FAIL|skew +all .* FAIL late u_bank1/)' \
  '^budget_min +banks .* FAIL .*u_bank1/' || failed=1
expect_failure slow_bank_input '^budget_max +banks .* FAIL .*u_bank1/req_ray\[4\]' '^setup_wns +u_bank1 .* PASS' || failed=1
expect_failure untimed_bank_input '^untimed_ports +banks .* FAIL .*u_bank1/req_ray\[5\]' || failed=1
exit $failed
