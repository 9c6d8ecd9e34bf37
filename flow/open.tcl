source flow/asap7.tcl
source flow/$::env(DESIGN).tcl
set out $::env(OUT)
set_thread_count 8

foreach lef [list $tech_lef {*}$cell_lefs {*}$ram_lefs {*}$block_lefs] {
  read_lef $lef
}

# one corner a session, the slow one unless CORNER names another
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# the kit's liberty has harmless timing groups on output pins
suppress_message STA 1212
foreach lib [list {*}[corner_libs $corner] {*}$ram_libs {*}[string map [list _SS.lib _$corner.lib] $black_boxes]] {
  read_liberty $lib
}
