#!/bin/bash
set -u
cd "$(dirname "$0")/.."
level=${1:-}
shift
netlists=("$@")
chains=${CHAINS:-build/$level/scan/chains.txt}
simulator=${SIMULATOR:-icarus}
limit=${SIM_TIMEOUT:-3600}
seed=${SEED:-1}

name=$level
if [ -n "${CHAINS:-}" ]; then
  name=$(basename "$chains" .txt)
fi
if [ "$simulator" != icarus ]; then
  name=${name}_$simulator
fi
work=build/sims/scan/$name

fail() {
  echo "scan_shift $name: FAIL ($1)"
  exit 1
}

[ -n "$level" ] && [ ${#netlists[@]} -gt 0 ] || fail "usage: scan_shift.sh LEVEL NETLIST..."
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done
[ -f "$chains" ] || fail "no chains file $chains"
rm -rf "$work"
mkdir -p "$work"
echo "scan_shift $name: ${netlists[*]} with $chains"

# lengths by scan port, the list of flops to check in place, and the wrapper
python3 - "$level" "$chains" "$work" "${netlists[0]}" > "$work/chains.log" 2>&1 <<'END' || fail "chains file, see $work/chains.log"
import re
import sys

level, chains_path, work, netlist = sys.argv[1:5]


def read_chains(path):
    chains = []
    header = re.compile(r'chain (\d+) clock (\S+) in (\S+) out (\S+) flops (\d+) latches (\d+)$')
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        match = header.match(line)
        if match:
            index, clock, port_in, port_out, flops, latches = match.groups()
            chains.append(dict(index=int(index), clock=clock, port_in=port_in, port_out=port_out,
                               flops=int(flops), latches=int(latches), elements=[]))
        elif chains and len(line.split()) == 2:
            chains[-1]['elements'].append(line.split())
        else:
            sys.exit(f'{path}:{number}: cannot read "{line}"')
    return chains


def verilog_name(name):
    name = name.replace('\\', '')
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', name) else f'\\{name} '


# flops in shift order, each as a hierarchical path, with the flop count of blocks added in
def expand(chain, prefix, blocks):
    flops = []
    latches = 0
    for element, master in chain['elements']:
        if master.startswith('SDFH'):
            flops.append(prefix + verilog_name(element))
        elif master.startswith('DLL'):
            latches += 1
        else:
            instance, pin = element.split('/')
            block_chain = int(re.fullmatch(r'scan_out\[(\d+)\]', pin).group(1))
            if master not in blocks:
                blocks[master] = {c['index']: c for c in read_chains(f'build/{master}/scan/chains.txt')}
            inner, _ = expand(blocks[master][block_chain], prefix + verilog_name(instance) + '.', blocks)
            flops += inner
    own = len([f for f in chain['elements'] if f[1].startswith('SDFH')])
    if chain['elements'] and (own != chain['flops'] or latches != chain['latches']):
        sys.exit(f"chain {chain['index']} lists {own} flops and {latches} latches, "
                 f"its header says {chain['flops']} and {chain['latches']}")
    return flops, latches


module = re.search(r'^module ' + level + r'\b.*?^endmodule', open(netlist).read(), re.S | re.M)
if not module:
    sys.exit(f'no module {level} in {netlist}')
width = re.search(r'input \[(\d+):0\] scan_in;', module.group(0))
ports = int(width.group(1)) + 1 if width else 1
clocks = {name: bool(re.search(r'input (\[\d+:0\] )?' + name + ';', module.group(0)))
          for name in ('pclk', 'presetn')}

blocks = {}
lengths = [None] * ports
peek = []
for chain in read_chains(chains_path):
    bit_in = re.fullmatch(r'scan_in\[(\d+)\]', chain['port_in'])
    bit_out = re.fullmatch(r'scan_out\[(\d+)\]', chain['port_out'])
    if not bit_in or not bit_out or bit_in.group(1) != bit_out.group(1):
        sys.exit(f"chain {chain['index']} runs from {chain['port_in']} to {chain['port_out']}")
    port = int(bit_in.group(1))
    if port >= ports or lengths[port] is not None:
        sys.exit(f"chain {chain['index']} on port {port}, which is missing or taken")
    flops, _ = expand(chain, 'u_dut.u_level.', blocks)
    lengths[port] = chain['flops'] + len(flops) - len([e for e in chain['elements'] if e[1].startswith('SDFH')])
    for position, path in enumerate(flops, 1):
        peek.append(f'    check_flop({port}, {position}, {path}.QN);\n')
    print(f"chain {chain['index']} on port {port}: {lengths[port]} flops, {len(flops)} listed")
if None in lengths:
    sys.exit(f'no chain on scan ports {[p for p, n in enumerate(lengths) if n is None]}')

with open(f'{work}/lengths.hex', 'w') as out:
    out.writelines(f'{n:x}\n' for n in lengths)
with open(f'{work}/rtm_scan_peek.svh', 'w') as out:
    out.write('  task automatic peek_flops;\n')
    out.writelines(peek)
    out.write('  endtask\n')
with open(f'{work}/rtm_scan_dut.sv', 'w') as out:
    extra = ''.join(f'    .{name}({name}),\n' for name, present in clocks.items() if present)
    out.write(f'module rtm_scan_dut (\n  input clk,\n  input pclk,\n  input rst_n,\n  input presetn,\n'
              f'  input scan_en,\n  input [{ports - 1}:0] scan_in,\n  output [{ports - 1}:0] scan_out\n);\n\n'
              f'  {level} u_level (\n    .clk(clk),\n    .rst_n(rst_n),\n{extra}'
              f'    .scan_en(scan_en),\n    .scan_in(scan_in),\n    .scan_out(scan_out)\n  );\n\nendmodule\n')
with open(f'{work}/size', 'w') as out:
    out.write(f'{ports} {max(lengths)}\n')
END
cat "$work/chains.log"
read -r ports longest < "$work/size"

make -s -f flow/sim.mk build/sims/cells/asap7_cells.v > "$work/cells.log" 2>&1 || fail "cell models, see $work/cells.log"
sources=(build/sims/cells/asap7_cells.v tb/cells/ICGx2_ASAP7_75t_L.v tb/cells/ICGx5_ASAP7_75t_L.v tb/rtm_tb_pkg.sv
  rtl/macros/fakeram_256x128.sv rtl/macros/fakeram7_128x64.sv rtl/macros/fakeram7_64x256.sv
  "${netlists[@]}" "$work/rtm_scan_dut.sv" tb/rtm_scan_tb.sv)

start=$SECONDS
case $simulator in
  icarus)
    iverilog -g2012 -o "$work/sim.vvp" -s rtm_scan_tb -I "$work" \
      -P rtm_scan_tb.CHAINS="$ports" -P rtm_scan_tb.MAX_LENGTH="$longest" \
      "${sources[@]}" > "$work/build.log" 2>&1 || fail "compile, see $work/build.log"
    run=(vvp -n "$work/sim.vvp")
    ;;
  verilator)
    verilator --binary -j 2 --timing -Wno-fatal -Wno-lint -Wno-style --top-module rtm_scan_tb \
      -I"$work" -GCHAINS="$ports" -GMAX_LENGTH="$longest" --Mdir "$work/obj" -o rtm_scan_tb \
      "${sources[@]}" > "$work/build.log" 2>&1 || fail "compile, see $work/build.log"
    run=("$work/obj/rtm_scan_tb")
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac
built=$SECONDS

timeout "$limit" "${run[@]}" +lengths="$work/lengths.hex" +seed="$seed" > "$work/run.log" 2>&1
status=$?
grep -v '\$finish' "$work/run.log"
echo "scan_shift $name: compile $((built - start)) s, run $((SECONDS - built)) s"

[ $status -eq 0 ] || fail "simulator exit $status, see $work/run.log"
grep -qx PASS "$work/run.log" || fail "see $work/run.log"
echo "scan_shift $name: PASS"
