#!/bin/bash
# the floorplan check must reject a settings file whose data SRAMs face the wrong way, one that
# names fewer scan chains than the bank has, a chain that ends on a synchronizer's first stage,
# and a top whose channels are wider than 10 um
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# design, settings, database, expected message
expect_failure() {
  local design=$1
  local settings=$2
  local odb=$3
  local message=$4
  local log=build/ci/check_floorplan_bad_$(basename "$settings" .tcl)_$(basename "$odb" .odb).log
  if [ ! -s "$odb" ]; then
    echo "missing database $odb"
    return 1
  fi
  DESIGN=$design SETTINGS=$settings ODB=$odb \
    openroad -exit -no_init scripts/check_floorplan.tcl > "$log" 2>&1
  local status=$?
  cat "$log"
  if [ $status -eq 0 ]; then
    echo "the check passed $settings on $odb"
    return 1
  fi
  grep -qF "$message" "$log" || { echo "the check failed on $settings and $odb for another reason"; return 1; }
  echo "the check rejected $settings on $odb as expected"
}

# a copy of a database changed by a case script
bad_copy() {
  local odb=$1
  local script=$2
  local bad=build/ci/$(basename "$script" .tcl).odb
  rm -f "$bad"
  ODB=$odb BAD_ODB=$bad openroad -exit -no_init "$script" > build/ci/$(basename "$script" .tcl).log 2>&1
  cat build/ci/$(basename "$script" .tcl).log >&2
  echo "$bad"
}

bank=build/rtm_bank/placed.odb
top=build/rtm/floorplan.odb
failed=0
expect_failure rtm_bank tests/cases/rtm_bank_mirrored_data.tcl $bank "u_data0.u_ram is R0, settings say MY" || failed=1
expect_failure rtm_bank tests/cases/rtm_bank_three_chains.tcl $bank "1181 scan flops are on no chain" || failed=1
expect_failure rtm_bank flow/rtm_bank.tcl "$(bad_copy $bank tests/cases/rtm_bank_chain_end_sync.tcl)" \
  "chain 0 ends on the synchronizer stage u_fill_buffer.stage1\\[2\\]" || failed=1
expect_failure rtm tests/cases/rtm_wide_channel_settings.tcl "$(bad_copy $top tests/cases/rtm_wide_channel.tcl)" \
  "channel between u_bank0 and u_bank2 is 12.00 um" || failed=1
exit $failed
