#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/front_test
mkdir -p $out
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module rtm_front_tb -Mdir $out/obj \
  rtl/rtm_pkg.sv rtl/macros/fakeram7_64x256.sv tb/cells/ICGx2_ASAP7_75t_L.v \
  rtl/rtm_clock_gate.sv rtl/rtm_sram_spill.sv rtl/rtm_xlate.sv rtl/rtm_xmq.sv \
  rtl/rtm_lane.sv rtl/rtm_freeze.sv rtl/rtm_front.sv tests/front/rtm_front_tb.sv > $out/build.log
seed=${1:-1}
shift 2>/dev/null || true
$out/obj/Vrtm_front_tb +verilator+seed+$seed "$@"
