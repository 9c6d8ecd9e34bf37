#!/bin/bash
# flat timing must fail when u_bank1's clock arrives 200 ps late
# options are passed on to flat_timing.sh, such as other netlists during development
set -u
cd "$(dirname "$0")/.."
out=build/flat/late_bank_clock
log=build/flat/late_bank_clock.log
mkdir -p build/flat
scripts/flat_timing.sh --corner SS --out $out --extra-sdc tests/cases/flat_late_bank_clock.sdc "$@" > $log 2>&1
status=$?
cat $log
if [ $status -eq 0 ]; then
  echo "flat timing passed a bank clock 200 ps late"
  exit 1
fi
if [ ! -s $out/summary.txt ]; then
  echo "flat timing failed for another reason, no summary"
  exit 1
fi
grep -Eq '^(insertion_max +u_bank1 .* FAIL|skew +all .* FAIL late u_bank1/)' $out/summary.txt || {
  echo "flat timing failed for another reason"
  exit 1
}
echo "flat timing rejected the late bank clock as expected"
