#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/bank_test"
depths=${DEPTHS:-"2 3 4 5 6"}
seed=${SEED:-1}
status=0

mkdir -p "$build"

sources=(
  "$root/rtl/rtm_pkg.sv"
  "$root/tb/rtm_tb_pkg.sv"
  "$root/rtl/macros/fakeram7_128x64.sv"
  "$root/rtl/macros/fakeram_256x128.sv"
  "$root/tb/cells/ICGx2_ASAP7_75t_L.v"
  "$root/rtl/rtm_clock_gate.sv"
  "$root/rtl/rtm_sram_tag.sv"
  "$root/rtl/rtm_sram_data.sv"
  "$root/rtl/rtm_bank_fifo.sv"
  "$root/rtl/rtm_bank_fill_buffer.sv"
  "$root/rtl/rtm_bank_waiters.sv"
  "$root/rtl/rtm_bank.sv"
  "$root/tests/bank/rtm_bank_tb.sv"
)

for depth in $depths; do
  work="$build/depth_$depth"
  mkdir -p "$work"
  verilator --binary --timing --timescale 1ns/1ps -j 2 -O2 \
    -Wno-LATCH -Wno-MULTIDRIVEN -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --top-module rtm_bank_tb -GFILL_DEPTH="$depth" \
    --Mdir "$work/obj" -o rtm_bank_tb \
    "${sources[@]}" > "$work/build.log" 2>&1 || {
      echo "depth $depth: build failed, see $work/build.log"
      status=1
      continue
    }
  if timeout 120 "$work/obj/rtm_bank_tb" +seed="$seed" > "$work/run.log" 2>&1 && grep -q "^PASS" "$work/run.log"; then
    grep "^depth\|^PASS" "$work/run.log"
  else
    grep -m 20 "ERROR\|FAIL\|Error" "$work/run.log" || tail -n 20 "$work/run.log"
    echo "depth $depth: FAIL, see $work/run.log"
    status=1
  fi
done

exit $status
