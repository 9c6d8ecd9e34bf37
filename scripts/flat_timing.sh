#!/bin/bash
set -u
cd "$(dirname "$0")/.."

corner=${CORNER:-SS}
bank_netlist=build/rtm_bank/final.v
top_netlist=build/rtm/final.v
bank_spef=""
top_spef=""
no_spef=0
extra_sdc=""
out=""
while [ $# -gt 0 ]; do
  case $1 in
    --corner) corner=$2; shift 2 ;;
    --bank-netlist) bank_netlist=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --bank-spef) bank_spef=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --no-spef) no_spef=1; shift ;;
    --extra-sdc) extra_sdc=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done
case $corner in
  SS|TT|FF) ;;
  *) echo "corner must be SS, TT or FF, not $corner"; exit 2 ;;
esac
out=${out:-build/flat/$corner}

# parasitics of the corner where the flow writes one a corner
spef_of() {
  local dir=$1
  if [ -f $dir/final_$corner.spef ]; then
    echo $dir/final_$corner.spef
  else
    echo $dir/final.spef
  fi
}
if [ $no_spef -eq 1 ]; then
  bank_spef=""
  top_spef=""
else
  bank_spef=${bank_spef:-$(spef_of build/rtm_bank)}
  top_spef=${top_spef:-$(spef_of build/rtm)}
fi

missing=0
for input in $bank_netlist $top_netlist $bank_spef $top_spef $extra_sdc sdc/rtm_func.sdc; do
  if [ ! -s $input ]; then
    echo "missing input $input"
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 2

mkdir -p $out
rm -f $out/*.rpt $out/summary.txt $out/sinks.tsv $out/port_budgets.tsv $out/port_budgets.txt $out/flat_timing.log $out/memory.txt
log=$out/flat_timing.log
start=$SECONDS
CORNER=$corner OUT=$out BANK_NETLIST=$bank_netlist TOP_NETLIST=$top_netlist \
  BANK_SPEF=$bank_spef TOP_SPEF=$top_spef EXTRA_SDC=$extra_sdc \
  /usr/bin/time -f "%M" -o $out/memory.txt sta -no_init -exit scripts/flat_timing.tcl > $log 2>&1
status=$?
seconds=$((SECONDS - start))
memory=$(awk 'END {printf "%.1f", $1 / 1048576}' $out/memory.txt 2>/dev/null)
resources="run time $seconds s, peak memory $memory GB"
echo "$resources"

failed=0
if [ $status -ne 0 ] || grep -q '^Error' $log; then
  echo "sta stopped with status $status, see $log"
  grep '^Error' $log
  failed=1
fi

# every report must be there
banks=$(grep -o '^ *rtm_bank [^ (]*' $top_netlist | awk '{print $2}' | sort)
reports="summary.txt sinks.tsv port_budgets.tsv port_budgets.txt setup_all.rpt hold_all.rpt"
for bank in $banks; do
  reports="$reports setup_$bank.rpt hold_$bank.rpt"
done
[ -z "$top_spef" ] || reports="$reports parasitics.rpt"
for report in $reports; do
  if [ ! -s $out/$report ]; then
    echo "report $out/$report is missing or empty"
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1

# every figure must be read and pass
summary=$out/summary.txt
items="setup_wns setup_tns hold_wns hold_tns"
for item in $items; do
  for scope in all $banks; do
    grep -Eq "^$item +$scope +-?[0-9.]+ " $summary || { echo "no $item figure for $scope"; failed=1; }
  done
done
for scope in all top $banks; do
  grep -Eq "^insertion_max +$scope +[0-9.]+ " $summary || { echo "no insertion figure for $scope"; failed=1; }
done
grep -Eq "^skew +all +-?[0-9.]+ " $summary || { echo "no skew figure"; failed=1; }
for item in budget_max budget_min untimed_ports; do
  grep -Eq "^$item +banks +-?[0-9.]+ " $summary || { echo "no $item figure"; failed=1; }
done
if [ $(tail -n +2 $out/sinks.tsv | wc -l) -eq 0 ]; then
  echo "no clock sink in $out/sinks.tsv"
  failed=1
fi

# a spef line that sta could not place leaves its net without parasitics
if [ -n "$top_spef" ]; then
  unread=$(grep -Ec '^Warning [0-9]+: .*\.spef line' $log)
  verdict=PASS
  [ $unread -eq 0 ] || verdict=FAIL
  printf '%-14s %-8s %9s %4s %-5s %s %s\n' spef_warnings all $unread '<=' 0 $verdict "spef lines sta could not read" >> $summary
fi
echo "$resources" >> $summary
cat $summary
grep -E ' FAIL( |$)' $summary > /dev/null && failed=1
grep -q '^result PASS$' $summary || failed=1
if [ $failed -ne 0 ]; then
  echo "flat timing $corner FAIL"
  exit 1
fi
echo "flat timing $corner PASS"
