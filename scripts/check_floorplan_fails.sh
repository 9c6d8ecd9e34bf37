#!/bin/bash
# the floorplan check must reject a settings file whose data SRAMs face the wrong way
set -u
cd "$(dirname "$0")/.."
log=build/ci/check_floorplan_bad.log
mkdir -p build/ci
DESIGN=rtm_bank SETTINGS=tests/cases/rtm_bank_mirrored_data.tcl ODB=build/rtm_bank/placed.odb \
  openroad -exit -no_init scripts/check_floorplan.tcl > $log 2>&1
status=$?
cat $log
if [ $status -eq 0 ]; then
  echo "the check passed a bad floorplan"
  exit 1
fi
grep -q "u_data0.u_ram is R0, settings say MY" $log || { echo "the check failed for another reason"; exit 1; }
echo "the check rejected the bad floorplan as expected"
