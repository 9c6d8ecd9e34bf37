#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/spine_test
mkdir -p $out
rtl=$(ls rtl/*.sv | grep -v rtm_pkg.sv)
flags="--binary --timing -j 2 -Wno-fatal -Wno-LATCH -Wno-WIDTH"

# top level with the bank and the front
for depth in 2 4 6; do
  sed "s/FILL_DEPTH = [0-9]*;/FILL_DEPTH = $depth;/" rtl/rtm_pkg.sv > $out/rtm_pkg_$depth.sv
  verilator $flags --top-module rtm_spine_tb -Mdir $out/top_$depth \
    $out/rtm_pkg_$depth.sv tb/rtm_tb_pkg.sv rtl/macros/*.sv tb/cells/ICGx2_ASAP7_75t_L.v $rtl \
    tests/spine/rtm_spine_tb.sv > $out/top_$depth.build.log 2>&1
  echo "FILL_DEPTH $depth"
  $out/top_$depth/Vrtm_spine_tb | tee $out/top_$depth.log | grep -E "latency|throughput|faults|PASS|FAIL|Error"
done

# apb crossing and resets, at several pclk phases
verilator $flags --top-module rtm_control_tb -Mdir $out/control \
  rtl/rtm_sync.sv rtl/rtm_reset_sync.sv rtl/rtm_apb.sv rtl/rtm_cdc_control.sv \
  tests/spine/rtm_control_tb.sv > $out/control.build.log 2>&1
for seed in 1 2 3 4 5 6 7 8; do
  echo "control seed $seed: $($out/control/Vrtm_control_tb +verilator+seed+$seed | tee $out/control_$seed.log | grep -E 'PASS|FAIL')"
done

! grep -l FAIL $out/top_*.log $out/control_*.log
