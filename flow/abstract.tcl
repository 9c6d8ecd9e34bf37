source flow/open.tcl
read_db $out/placed.odb
read_sdc $sdc_func
source $rc_script
estimate_parasitics -placement

# views for the top: slow corner only, ideal clock until the tree is built
write_timing_model $out/rtm_bank.lib
write_abstract_lef -bloat_occupied_layers $out/rtm_bank.lef
