#!/bin/bash
# the reset check must reject a design whose return valid stays unknown after reset
set -u
cd "$(dirname "$0")/.."
log=build/sims/reset_x_fails.log
mkdir -p build/sims
scripts/reset_xsim.sh rtl tests/cases/rtm_reset_x_stuck_valid.sv > $log 2>&1
status=$?
cat $log
if [ $status -eq 0 ]; then
  echo "the check passed a return valid held unknown"
  exit 1
fi
grep -q "^unknown  pipe0_ret_valid  *in 400 cycles from cycle 1$" $log || { echo "the check failed for another reason"; exit 1; }
echo "the check rejected the unknown return valid as expected"
