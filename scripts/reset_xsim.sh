#!/bin/bash
set -u
cd "$(dirname "$0")/.."
mode=${1:-rtl}
shift
inputs=("$@")
limit=${SIM_TIMEOUT:-900}

name=$mode
if [ ${#inputs[@]} -gt 0 ]; then
  name=${mode}_$(basename "${inputs[0]}" | sed 's/\.s\?v$//')
fi
work=build/sims/reset_x/$name
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "reset_xsim $name: FAIL ($1)"
  exit 1
}

sources=(rtl/rtm_pkg.sv tb/rtm_tb_pkg.sv rtl/macros/fakeram_256x128.sv rtl/macros/fakeram7_128x64.sv
  rtl/macros/fakeram7_64x256.sv tb/cells/ICGx2_ASAP7_75t_L.v)
tops=(-s rtm_reset_x_tb)

case $mode in
  rtl)
    # Icarus rejects variable indices into the RTL's multi-dimensional packed arrays, so the
    # RTL is elaborated by the synthesis front end first. Registers keep their RTL names.
    libs=$FLOW_HOME/platforms/asap7/lib/NLDM
    rtl_files=(rtl/rtm_pkg.sv $(ls rtl/rtm*.sv | grep -v rtm_pkg.sv))
    cat > "$work/elaborate.ys" <<END
read_liberty -lib $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $libs/fakeram_256x128.lib $libs/fakeram7_128x64.lib $libs/fakeram7_64x256.lib
read_slang --top rtm --ignore-assertions ${rtl_files[*]}
hierarchy -check -top rtm
proc
bwmuxmap
opt_clean
write_verilog -noattr $work/rtm_elaborated.v
END
    yosys -q -l "$work/elaborate.log" -s "$work/elaborate.ys" > /dev/null 2>&1 \
      || fail "elaboration, see $work/elaborate.log"
    sources+=("$work/rtm_elaborated.v")
    for extra in "${inputs[@]}"; do
      [ -f "$extra" ] || fail "no file $extra"
      sources+=("$extra")
      tops+=(-s "$(basename "$extra" .sv)")
    done
    ;;
  netlist)
    [ ${#inputs[@]} -eq 2 ] || fail "netlist mode takes the top and bank netlists"
    for netlist in "${inputs[@]}"; do
      [ -f "$netlist" ] || fail "no netlist $netlist"
    done
    make -s -f flow/sim.mk build/sims/cells/asap7_cells.v > "$work/cells.log" 2>&1 || fail "cell models, see $work/cells.log"
    sources+=(build/sims/cells/asap7_cells.v "${inputs[@]}")
    ;;
  *)
    fail "mode must be rtl (with optional case files) or netlist (top and bank netlists)"
    ;;
esac

sources+=(tb/rtm_reset_x_tb.sv)

start=$SECONDS
iverilog -g2012 -o "$work/sim.vvp" "${tops[@]}" "${sources[@]}" > "$work/build.log" 2>&1 \
  || fail "compile, see $work/build.log"
timeout "$limit" vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1
status=$?
echo "reset_xsim $name: $((SECONDS - start)) s"
grep -v '^VCD\|\$finish' "$work/run.log"

[ $status -eq 0 ] || fail "simulator exit $status, see $work/run.log"
grep -qx PASS "$work/run.log" || fail "see $work/run.log"
echo "reset_xsim $name: PASS"
