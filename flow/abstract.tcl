source flow/open.tcl
set views $out/views
set source final
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
  set source placed
}
read_db $out/$source.odb
set block [ord::get_db_block]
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

  # each obstruction widened to the whole outline. the top is floorplanned and placed with the
  # placed bank's abstract and keeps that master to the end, so the routed bank's abstract must
  # come out the same: the occupied extents differ between the two (run 37's sign-off)
  set die [$block getDieArea]
  set scale [$block getDefUnits]
  set outline [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $scale}] \
    [expr {double([$die yMin]) / $scale}] [expr {double([$die xMax]) / $scale}] \
    [expr {double([$die yMax]) / $scale}]]
  set file [open $views/rtm_bank.lef]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set obstruction 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set obstruction 1
    } elseif {$obstruction && [string trim $line] eq "END"} {
      set obstruction 0
    } elseif {$obstruction && [string match "RECT*" [string trim $line]]} {
      if {[lindex $out end] ne "     $outline"} {
        lappend out "     $outline"
      }
      continue
    }
    lappend out $line
  }
  set file [open $views/rtm_bank.lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
}
