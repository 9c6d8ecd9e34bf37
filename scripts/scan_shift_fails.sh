#!/bin/bash
# the shift check must reject a chains file that counts one flop too few on chain 1
set -u
cd "$(dirname "$0")/.."
log=build/sims/scan_shift_fails.log
mkdir -p build/sims
netlist=build/rtm_bank/final.v
[ -f $netlist ] || netlist=build/rtm_bank/placed.v
CHAINS=tests/cases/rtm_bank_chain_short.txt scripts/scan_shift.sh rtm_bank $netlist > $log 2>&1
status=$?
cat $log
if [ $status -eq 0 ]; then
  echo "the check passed a chain one flop longer than its chains file"
  exit 1
fi
grep -Eq "^port  1  length  +[0-9]+ by shifting,  1180 in the chains file .* FAIL length$" $log \
  || { echo "the check failed for another reason"; exit 1; }
echo "the check rejected the short chain as expected"
