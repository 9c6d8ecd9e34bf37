source flow/open.tcl
read_db $out/placed.odb
set bank_views 1
read_sdc $sdc_func
source $rc_script
estimate_parasitics -placement

# views for the top, ideal clock until the tree is built
file mkdir $out/views
write_timing_model $out/views/rtm_bank_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/rtm_bank.lef
}
