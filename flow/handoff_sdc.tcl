source flow/open.tcl
set_thread_count 2
set design $::env(DESIGN)
set mode $::env(MODE)
read_db $out/final.odb
read_spef $out/final.spef

# once the tree is built, the sign-off helper that the constraints source names a reference
# register for each port delay, chosen at SS, the one corner loaded here. the written file keeps
# those names and needs no helper
set ::clock_tree_built 1
read_sdc sdc/${design}_$mode.sdc
set_propagated_clock [all_clocks]

file mkdir $::env(HANDOFF)
write_sdc -no_timestamp $::env(HANDOFF)/${design}_${mode}_written.sdc
