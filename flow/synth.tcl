yosys -import
source flow/asap7.tcl
source flow/$::env(DESIGN).tcl
set out $::env(OUT)

# libraries and black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs {*}$ram_libs
foreach block $black_boxes {
  read_liberty -overwrite -lib $block
}

# elaboration
read_slang --top $::env(DESIGN) --ignore-assertions {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# generic synthesis, flattened below the top
synth -top $::env(DESIGN) -flatten -noabc
opt_clean -purge
yosys rename -wire
opt -purge

# flops, then logic
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
abc -D $clock_period {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# netlist and counts
tee -o $out/synth_check.rpt check
foreach lib $ram_libs {
  lappend lib_args -liberty $lib
}
tee -o $out/synth_stat.rpt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
