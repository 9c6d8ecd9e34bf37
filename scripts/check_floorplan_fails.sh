#!/bin/bash
# the floorplan check must reject a settings file whose data SRAMs face the wrong way, and one
# that names fewer scan chains than the bank has
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

expect_failure() {
  local settings=$1
  local message=$2
  local log=build/ci/check_floorplan_bad_$(basename "$settings" .tcl).log
  DESIGN=rtm_bank SETTINGS=$settings ODB=build/rtm_bank/placed.odb \
    openroad -exit -no_init scripts/check_floorplan.tcl > "$log" 2>&1
  local status=$?
  cat "$log"
  if [ $status -eq 0 ]; then
    echo "the check passed $settings"
    return 1
  fi
  grep -qF "$message" "$log" || { echo "the check failed on $settings for another reason"; return 1; }
  echo "the check rejected $settings as expected"
}

expect_failure tests/cases/rtm_bank_mirrored_data.tcl "u_data0.u_ram is R0, settings say MY" &&
  expect_failure tests/cases/rtm_bank_three_chains.tcl "1181 scan flops are on no chain"
