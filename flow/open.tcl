source flow/asap7.tcl
source flow/$::env(DESIGN).tcl
set out $::env(OUT)
set_thread_count $stage_threads

foreach lef [list $tech_lef {*}$cell_lefs {*}$ram_lefs {*}$block_lefs] {
  read_lef $lef
}

# one corner a session, the slow one unless CORNER names another
# the repair stages load the slow and the fast corner together (REPAIR_CORNERS), so that hold
# is repaired where it is tightest
suppress_message STA 1212
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {[info exists ::env(REPAIR_CORNERS)]} {
  define_corners {*}$::env(REPAIR_CORNERS)
  foreach each $::env(REPAIR_CORNERS) {
    foreach lib [list {*}[corner_libs $each] {*}$ram_libs {*}[string map [list _SS.lib _$each.lib] $black_boxes]] {
      read_liberty -corner $each $lib
    }
  }
} else {
  foreach lib [list {*}[corner_libs $corner] {*}$ram_libs {*}[string map [list _SS.lib _$corner.lib] $black_boxes]] {
    read_liberty $lib
  }
}
