#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

build=build/tb
design=rtl
build_bench=yes
while [ $# -gt 0 ]; do
  case "$1" in
    --stub) design=$build/stub ;;
    --no-build) build_bench=no ;;
    *) break ;;
  esac
  shift
done

rtl_files=$(ls rtl/*.sv | grep -v rtl/rtm_pkg.sv)
if [ "$design" != rtl ]; then
  rtl_files="$(ls rtl/rtm_sync.sv rtl/rtm_reset_sync.sv rtl/rtm_clock_gate.sv rtl/rtm_sram_*.sv) $design/rtm.sv"
fi

mkdir -p $build/logs
[ $build_bench = yes ] && verilator --binary --timing -j 2 ${VERILATOR_FLAGS:-} -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --timescale 1ns/1ps --top-module rtm_tb \
  -Mdir $build/obj -o Vrtm_tb \
  rtl/rtm_pkg.sv tb/rtm_tb_pkg.sv tb/rtm_ref_pkg.sv \
  rtl/macros/*.sv tb/cells/ICGx2_ASAP7_75t_L.v \
  $rtl_files \
  tb/rtm_tb_pipe.sv tb/rtm_tb_spill.sv tb/rtm_tb_l1.sv tb/rtm_tb_mmu.sv tb/rtm_tb_apb.sv tb/rtm_tb.sv \
  > $build/logs/build.log 2>&1
if [ ! -x $build/obj/Vrtm_tb ] || grep -q '%Error' $build/logs/build.log; then
  grep -m 20 '%Error' $build/logs/build.log
  echo "build failed, see $build/logs/build.log"
  exit 1
fi

if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < <(grep -v '^\s*$' tb/runs.txt)
fi

failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$(echo "$name" | tr '=,+' '-__').log"
  start=$(date +%s.%N)
  $build/obj/Vrtm_tb $plusargs +period_ns=0.943 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | grep -v cycles | cut -d' ' -f2- | tr '\n' ' ')
  printf '%-4s %-48s %6.1f s  %s\n' "$result" "$name" "$seconds" "$figures"
done
[ $failed -eq 0 ]
