source flow/open.tcl
set_thread_count 2
set design $::env(DESIGN)
set mode $::env(MODE)
read_db $out/final.odb
read_spef $out/final.spef

# once the tree is built, the sign-off helper that the constraints source names a reference
# register for each port delay, chosen at the one corner loaded here, and the top's delays add
# the neighbours' clock at that corner. the written file keeps those names and figures and needs
# no helper
set ::clock_tree_built 1
read_sdc sdc/${design}_$mode.sdc
set_propagated_clock [all_clocks]

file mkdir $::env(HANDOFF)
write_sdc -no_timestamp $::env(HANDOFF)/${design}_${mode}_${corner}_written.sdc
