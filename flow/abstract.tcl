source flow/open.tcl
set views $out/views
set source final
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
  set source placed
}
read_db $out/$source.odb
set bank_views 1
set ::clock_tree_built [expr {$source eq "final"}]
read_sdc $sdc_func
if {$source eq "final"} {
  read_spef $out/final.spef
} else {
  source $rc_script
  estimate_parasitics -placement
}

# one corner a session, since with several loaded the fast view gets the slow delays
file mkdir $views
write_timing_model $views/rtm_bank_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rtm_bank.lef
}
