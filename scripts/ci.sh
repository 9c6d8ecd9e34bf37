#!/bin/bash
# the checks of every landing; each step's log is in build/ci/
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'pass  %-28s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    missed+=("$name")
    printf 'FAIL  %-28s %5d s  (build/ci/%s.log)\n' "$name" $((SECONDS - start)) "$name"
    tail -n 15 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

verdict() {
  # signoff exits 0 on PARTIAL and OPEN too, so its last line decides
  local log=$1
  tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "build/ci/$out" -j 4 > "build/ci/$out.run.log" 2>&1
  local status=$?
  cat "build/ci/$out.run.log"
  [ $status -eq 0 ] && verdict "build/ci/$out.run.log"
}

step bank_function signoff_step bank_function signoff/rtm_bank.toml --only lock,design,bench,coverage
step top_function signoff_step top_function signoff/rtm.toml --only lock,design,bench,mutants,coverage
step reset_xsim scripts/reset_xsim.sh rtl
step mutant_proofs tests/proof/run.sh
step reset_xsim_fails scripts/reset_xsim_fails.sh
step bank_place make bank-place
step bank_early signoff_step bank_early signoff/rtm_bank.toml --early build/rtm_bank/placed.odb
step bank_floorplan make bank-check
step top_synth make top-synth
step top_floorplan make top-floorplan
step floorplan_check_fails scripts/check_floorplan_fails.sh
step top_early signoff_step top_early signoff/rtm.toml --early build/rtm/synth.v -D bank_views=build/rtm_bank/early

echo
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
