#!/bin/bash
# two sign-off mutants that no test at the ports can catch, each proved to change no port under
# the interface contract; every proof is also run where it must fail
set -u
cd "$(dirname "$0")/../.."
root=$PWD
out=${PROOF_DIR:-build/proof}
failed=0

# links to the sources and a copy of one module with the mutant's change
prepare() {
  local work=$1 name=$2 patch=$3 module=$4
  rm -rf "$work"
  mkdir -p "$work/changed" "$work/tests"
  cp "tests/proof/$name.sby" "$work/"
  ln -s "$root/rtl" "$work/rtl"
  ln -s "$root/tb" "$work/tb"
  ln -s "$root/tests/proof" "$work/tests/proof"
  patch -s -p1 --batch --forward -o "$work/changed/${module}_changed.sv" < "$patch" || return 1
  sed -i "s/^module $module\b/module ${module}_changed/" "$work/changed/${module}_changed.sv"
}

# expected is PASS, or the text of the assertion that must fail
run() {
  local work=$1 name=$2 task=$3 expected=$4
  local start=$SECONDS
  (cd "$work" && timeout 900 sby -f "$name.sby" "$task") > "$work/$task.log" 2>&1
  local status
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/$task.log" | tail -n 1)
  local verdict=FAIL
  local note="status ${status:-none}, see $work/$task.log"
  if [ "$expected" = PASS ]; then
    if [ "$status" = PASS ]; then
      verdict=pass
      note=proved
    fi
  elif [ "$status" = FAIL ]; then
    local place file line
    place=$(sed -n 's/.*failed assertion .* at \([^ ]*\)\.[0-9]*-.*/\1/p' "$work/$task.log" | head -n 1)
    file=${place%%:*}
    line=${place##*:}
    if [ -n "$place" ] && sed -n "${line}p" "tests/proof/$file" | grep -qF "$expected"; then
      verdict=pass
      note="fails as it must, at $place"
    else
      note="fails elsewhere (${place:-no assertion}), see $work/$task.log"
    fi
  fi
  [ $verdict = pass ] || failed=$((failed + 1))
  printf '%-4s  %-15s %-15s %4d s  %s\n' $verdict "$name" "$task" $((SECONDS - start)) "$note"
}

# top mutant: the APB side's request index follows the address while no read waits
work=$out/rtm_apb_index
if prepare "$work" rtm_apb_index tests/cases/rtm_apb_index_while_idle.patch rtm_apb; then
  run "$work" rtm_apb_index control PASS
  run "$work" rtm_apb_index equivalence PASS
  run "$work" rtm_apb_index short_reset "assert (gold_apb.waiting)"
  run "$work" rtm_apb_index reachable "assert (!(gold_apb.waiting"
else
  echo "FAIL  rtm_apb_index: the change does not apply"
  failed=$((failed + 1))
fi

# bank mutant: the fill buffer's beat valid has no reset
work=$out/rtm_fill_reset
if prepare "$work" rtm_fill_reset tests/cases/rtm_fill_beat_no_reset.patch rtm_bank_fill_buffer; then
  run "$work" rtm_fill_reset equivalence PASS
  run "$work" rtm_fill_reset fills_in_reset "assert (u_changed.beat_valid"
else
  echo "FAIL  rtm_fill_reset: the change does not apply"
  failed=$((failed + 1))
fi

[ $failed -eq 0 ]
