set block [ord::get_db_block]
set db [ord::get_db]

# the port behind a flop's clock pin, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# a port buffer at a scan port's pin, from the input net given, onto a new net
proc port_buffer_at {bterm input} {
  global block db port_buffer
  set master [$db findMaster $port_buffer]
  set buffer [odb::dbInst_create $block $master "scan_[string map {[ _ ] {}} [$bterm getName]]_buffer"]
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm Y] connect $output
  return $output
}

# the net that a scan input port feeds, past its port buffer
# a port that had no load when the port buffers were placed gets one of its own at its pin
proc input_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^input[0-9]+$} [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return [port_buffer_at $bterm $net]
}

# drive a scan output port from a chain's last net, past its port buffer
# a port that the tie cell drove has no port buffer yet, so it gets one at its pin
proc drive_output {name source} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^output[0-9]+$} [$inst getName]]} {
      set input [$inst findITerm A]
      $input disconnect
      $input connect $source
      return
    }
  }
  set port_net [port_buffer_at $bterm $source]
  $bterm disconnect
  $bterm connect $port_net
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# location order: bands across the core, alternate bands walked in opposite directions
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  # flops behind one clock gate stay together, in the order of their group's first flop, so a
  # chain passes between gated trees only at a group's end and shift hold needs few buffers
  set first {}
  set rank 0
  set grouped {}
  foreach inst $ordered {
    set group [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $first $group]} {
      dict set first $group $rank
    }
    lappend grouped [list [dict get $first $group] $rank $inst]
    incr rank
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $grouped]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# a chain must not end on a synchronizer's first stage (flow/scan_rules.tcl), so such a flop
# trades places with the nearest ordinary flop ahead of it
source flow/scan_rules.tcl
proc settle_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![sync_first_stage [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < $last && $index >= 0} {
    set flop [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $flop
  }
  return $chain
}

proc stitch {index chain in_port out_port clock report} {
  set net [input_net $in_port]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $flop QN]
  }
  drive_output $out_port $net
  puts $report "chain $index clock $clock in $in_port out $out_port flops [llength $chain] latches 0"
  foreach flop $chain {
    puts $report "[$flop getName] [[$flop getMaster] getName]"
  }
}

# flops by clock tree
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_source $inst] $inst
  }
}
dict for {clock members} $flops {
  puts "scan flops on $clock: [llength $members]"
}
if {[dict exists $flops ""]} {
  error "scan flops without a traced clock: [llength [dict get $flops {}]]"
}

file mkdir $out/scan
set report [open $out/scan/chains.txt w]
set band [expr {int(5.0 * [$block getDbUnitsPerMicron])}]

# chains of one clock tree, cut from its location order in equal parts
set first_chain $scan_first
foreach {clock count} $scan_groups {
  set ordered [serpentine [dict get $flops $clock] $band]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set start [expr {$part * $total / $count}]
    set end [expr {($part + 1) * $total / $count - 1}]
    set chain [settle_end [lrange $ordered $start $end]]
    set index [expr {$first_chain + $part}]
    stitch $index $chain "scan_in\[$index\]" "scan_out\[$index\]" $clock $report
  }
  incr first_chain $count
}

# bank chains pass through the top from scan_in to scan_out, with a lockup latch on clk
# where each leaves its bank, because the bank's flops are clocked later than the top's
set lockup_master [$db findMaster $lockup_cell]
set clock_net [[$block findBTerm clk] getNet]
foreach {bank column} $scan_banks {
  set inst [$block findInst $bank]
  for {set chain 0} {$chain < $bank_chains} {incr chain} {
    set index [expr {$column * $bank_chains + $chain}]
    set pin [$inst findITerm "scan_out\[$chain\]"]
    set from [odb::dbNet_create $block "${bank}_scan_out_$chain"]
    $pin connect $from
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
    [$latch findITerm D] connect $from
    [$latch findITerm CLK] connect $clock_net
    lassign [$pin getAvgXY] found x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    drive_output "scan_out\[$index\]" [output_net $latch Q]
    puts $report "chain $index clock clk in scan_in\[$index\] out scan_out\[$index\] flops 0 latches 1"
    puts $report "$bank/scan_out\[$chain\] [[$inst getMaster] getName]"
    puts $report "[$latch getName] $lockup_cell"
  }
}
close $report

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
