read_db $::env(ODB)
set block [ord::get_db_block]
set bank_db [odb::dbDatabase_create]
odb::read_db $bank_db $::env(BANK_ODB)
set bank_block [[$bank_db getChip] getBlock]
set dump [open $::env(BOXES) w]
set die [$block getDieArea]
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

# bank copies and the top's own srams
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq [$bank_block getName]} {
    lappend banks $inst
    puts $dump "bank [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } else {
    puts $dump "sram [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# srams of one bank, in the bank's own frame
set outline [$bank_block getDieArea]
puts $dump "bank_size [$outline dx] [$outline dy]"
foreach inst [$bank_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $dump "bank_sram [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# clock trunk, walked back from each bank input through single-input cells to the clock port
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found port_x port_y
puts $dump "port [$clock_port getName] $port_x $port_y"
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set path {}
    while {$net ne $clock_net} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inputs {}
      foreach pin [[$driver getInst] getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
        break
      }
      set path [linsert $path 0 [$driver getInst]]
      set net [[lindex $inputs 0] getNet]
    }
    if {$net ne $clock_net} {
      continue
    }
    set pin [$iterm getBBox]
    puts $dump "clock [$bank getName] [$pin xCenter] [$pin yCenter] [lmap buffer $path {$buffer getName}]"
    foreach buffer $path {
      set box [$buffer getBBox]
      set master [$buffer getMaster]
      set buffers([$buffer getName]) [list [$master getName] [$master getWidth] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
foreach name [lsort [array names buffers]] {
  puts $dump "buffer $name $buffers($name)"
}
close $dump
