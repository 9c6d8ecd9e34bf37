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
  # cuts midway between the top's M7 pairs, which stand at 3.6 + 10.8k um and are 1.216 um wide:
  # under the mirrored west copies (MY) a pair lies at 6.092 to 7.308 + 10.8k um of the bank's
  # own x, under the east copies (R0) at 0.684 to 1.9 + 10.8k um, so each segment has one pair at
  # its centre
  set supply_pin_period 10.8
  set supply_pin_cuts {3.996 9.396}
  set pin_layer ""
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

  # the supply pins' M6 straps in segments, cut midway between the top's M7 strap pairs under
  # every copy. a block's current enters signoff's IR solver at the centre of each of its supply
  # pin shapes; with one shape a strap, the whole bank's current entered at its middle column
  # (2.49% at the top in run 46, against 1.02% with segments). the metal is the same
  set lines $out
  set out {}
  set supply ""
  set segments 0
  foreach line $lines {
    set words [string trim $line]
    if {[regexp {^PIN (VDD|VSS)$} $words -> name]} {
      set supply $name
    } elseif {$supply ne "" && $words eq "END $supply"} {
      set supply ""
    } elseif {$supply ne "" && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
      set pin_layer $layer
    } elseif {$supply ne "" && $pin_layer eq "M6" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $words -> x0 y0 x1 y1]} {
      set cuts {}
      for {set base 0.0} {$base < $x1} {set base [expr {$base + $supply_pin_period}]} {
        foreach cut $supply_pin_cuts {
          set x [expr {$base + $cut}]
          if {$x > $x0 && $x < $x1} {
            lappend cuts $x
          }
        }
      }
      set cuts [lsort -real [list $x0 {*}$cuts $x1]]
      foreach a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {
        lappend out [format "        RECT  %.3f %s %.3f %s ;" $a $y0 $b $y1]
        incr segments
      }
      continue
    }
    lappend out $line
  }
  if {$segments == 0} {
    error "abstract: no M6 supply pin found to cut"
  }
  puts "abstract: supply pins written as $segments M6 segments"
  set file [open $views/rtm_bank.lef w]
  puts -nonewline $file [join $out "\n"]
  close $file

  # the routed tree's arrivals, which the top's tree is balanced to, with the clock pin driven
  # as the top drives it (its BUFx24 clk_<bank>_pin buffer, a short wire away). the clock tree
  # stage measures them with the constraints' BUFx2 driver and the placement estimate, which
  # read 35 ps later than this on run 45's routed bank
  if {$source eq "final"} {
    source flow/clock_arrivals.tcl
    set_driving_cell -lib_cell BUFx24_ASAP7_75t_L -pin Y [get_ports clk]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    set data_inputs [get_ports {req_* fill_*}]
    set port_flops [concat [get_fanin -to [all_outputs] -startpoints_only -only_cells] \
      [get_fanout -from $data_inputs -endpoints_only -only_cells]]
    set port_pins [get_pins -of_objects $port_flops -filter "is_register_clock"]
    lassign [arrival_summary $port_pins] count low mean high
    lassign [arrival_summary [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]] ram_count ram_low ram_mean ram_high
    lassign [arrival_summary [all_registers -clock_pins]] all_count all_low all_mean all_high
    set summary [open $views/clock.txt w]
    puts $summary [format "insertion_ps %.1f" $mean]
    puts $summary [format "min_ps %.1f" [expr {min($low, $all_low)}]]
    puts $summary [format "max_ps %.1f" [expr {max($high, $all_high)}]]
    puts $summary [format "port_registers %d %.1f %.1f %.1f" $count $low $mean $high]
    puts $summary [format "srams %d %.1f %.1f %.1f" $ram_count $ram_low $ram_mean $ram_high]
    puts $summary [format "all_sinks %d %.1f %.1f %.1f" $all_count $all_low $all_mean $all_high]
    puts $summary "source: routed bank, extracted parasitics, slow corner without derates, clk driven by BUFx24"
    close $summary
    puts "abstract: clock arrivals [format {%.1f to %.1f ps, port registers %.1f} [expr {min($low, $all_low)}] [expr {max($high, $all_high)}] $mean]"
  }
}
