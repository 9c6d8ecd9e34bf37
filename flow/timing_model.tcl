source flow/open.tcl
set_thread_count 4
set handoff $::env(HANDOFF)
read_db $out/final.odb

# write_timing_model counts a clock port's driving cell into every arc, so the constraints'
# driving cell is kept off the clock ports in this session
rename ::sta::set_drive_cell_cmd ::sta::set_port_drive_cell
proc ::sta::set_drive_cell_cmd {library cell port args} {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      if {[get_full_name $source] eq $name} {
        return
      }
    }
  }
  set_port_drive_cell $library $cell $port {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# parasitics after the constraints: read ahead of them, the bank's clock-to-output arcs came out
# 5 to 7 ps over the arrival that sta reports for the same paths (SS)
read_spef $out/final.spef

# one corner a session, since with several loaded the fast view gets the slow delays
file mkdir $handoff
write_timing_model -library_name $::env(DESIGN)_$corner $handoff/$::env(DESIGN)_$corner.lib
