source flow/open.tcl

# the gds is streamed from the final def, with the libraries' lefs for the cell outlines
set lefs [list $tech_lef {*}$cell_lefs {*}$ram_lefs {*}$block_lefs]
set layouts $gds_files
if {$::env(DESIGN) eq "rtm"} {
  lappend layouts build/rtm_bank/final.gds
}
exec klayout -zz -r flow/gds.py -rd source_def=$out/final.def -rd out=$out/final.gds \
  -rd top=$::env(DESIGN) -rd lyt=$layer_file -rd lefs=[join $lefs] -rd gds=[join $layouts] >@ stdout 2>@ stderr
