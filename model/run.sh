#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"
status=0

# the model checker comes from Debian
if ! command -v rumur > /dev/null; then
    apt-get update -q && apt-get install -y -q rumur || { echo "rumur could not be installed"; exit 1; }
fi

check() {
    local name=$1
    local source=$2
    local expect=$3

    rumur --quiet --threads 4 --deadlock-detection stuck --output "$out/$name.c" "$source" || { echo "$name: rumur failed"; status=1; return; }
    gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "$name: gcc failed"; status=1; return; }

    timeout 300 "$out/$name" > "$out/$name.log" 2>&1
    local result=$?
    local states
    states=$(grep -E '^[[:space:]]*[0-9]+ states' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

    if [ "$result" -eq 124 ]; then
        echo "$name: did not finish in 300 s"
        status=1
    elif [ "$expect" = pass ] && [ "$result" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
        echo "$name: passed, $states"
    elif [ "$expect" = fail ] && grep -q 'error(s) found' "$out/$name.log"; then
        echo "$name: counterexample found as expected, $states"
    else
        echo "$name: unexpected result (exit $result), see $out/$name.log"
        status=1
    fi
}

check freeze "$root/model/freeze.m" pass

# a fourth queue entry lets a pipe request take a fault directly into the queue
sed 's/^  QUEUE: 3;/  QUEUE: 4;/' "$root/model/freeze.m" > "$out/freeze_queue4.m"
check freeze_queue4 "$out/freeze_queue4.m" pass

check bank "$root/model/bank.m" pass

# each rule removed in turn must give a counterexample
sed 's/^  SAME_CYCLE_RULE: true;/  SAME_CYCLE_RULE: false;/' "$root/model/freeze.m" > "$out/freeze_no_same_cycle.m"
check freeze_no_same_cycle "$out/freeze_no_same_cycle.m" fail

sed 's/^  MARKED_EXCEPTION: true;/  MARKED_EXCEPTION: false;/' "$root/model/freeze.m" > "$out/freeze_no_marked_exception.m"
check freeze_no_marked_exception "$out/freeze_no_marked_exception.m" fail

sed 's/^  ENTRY_FREE_RULE: true;/  ENTRY_FREE_RULE: false;/' "$root/model/bank.m" > "$out/bank_no_entry_free_rule.m"
check bank_no_entry_free_rule "$out/bank_no_entry_free_rule.m" fail

exit $status
