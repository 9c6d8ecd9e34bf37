read_db $::env(OUT)/final.odb
set design [[ord::get_db_block] getName]
file mkdir $::env(HANDOFF)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/$design.lef
