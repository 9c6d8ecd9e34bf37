# a cone label lists bank indices, at most one register by name, and "other" for anything
# else, a second register included
proc cone_merge {labels more} {
  foreach item $more {
    if {$item ni $labels} {
      lappend labels $item
    }
  }
  if {"other" in $labels} {
    return [list other {*}[lsearch -all -inline -regexp $labels {^[0-9]+$}]]
  }
  set registers [lsearch -all -inline -not -regexp $labels {^[0-9]+$}]
  if {[llength $registers] > 1} {
    return [list other {*}[lsearch -all -inline -regexp $labels {^[0-9]+$}]]
  }
  return $labels
}

proc cone_kind {inst} {
  global bank_index
  if {[info exists bank_index([$inst getName])]} {
    return bank
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      if {[$master findMTerm GCLK] ne "NULL"} {
        return gate
      }
      return register
    }
  }
  return logic
}

proc cone_sources {net} {
  global cone_in bank_index
  set id [$net getId]
  if {[info exists cone_in($id)]} {
    return $cone_in($id)
  }
  set labels {}
  if {[llength [$net getBTerms]] > 0} {
    set labels other
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [cone_kind $inst] {
      bank {set labels [cone_merge $labels $bank_index([$inst getName])]}
      register {set labels [cone_merge $labels [list [$inst getName]]]}
      logic {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set labels [cone_merge $labels [cone_sources [$input getNet]]]
          }
        }
      }
      default {set labels [cone_merge $labels other]}
    }
  }
  set cone_in($id) $labels
  return $labels
}

proc cone_sinks {net} {
  global cone_out bank_index
  set id [$net getId]
  if {[info exists cone_out($id)]} {
    return $cone_out($id)
  }
  set labels {}
  if {[llength [$net getBTerms]] > 0} {
    set labels other
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [cone_kind $inst] {
      bank {set labels [cone_merge $labels $bank_index([$inst getName])]}
      register {
        # the scan path is no data exchange
        if {[[$iterm getMTerm] getName] ni {SI SE}} {
          set labels [cone_merge $labels [list [$inst getName]]]
        }
      }
      logic {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set labels [cone_merge $labels [cone_sinks [$output getNet]]]
          }
        }
      }
      default {set labels [cone_merge $labels other]}
    }
  }
  set cone_out($id) $labels
  return $labels
}

# the single bank a label names, besides the register itself, or -1
proc cone_bank {labels self} {
  set rest [lsearch -all -inline -not -exact $labels $self]
  if {[llength $rest] == 1 && [string is integer -strict [lindex $rest 0]]} {
    return [lindex $rest 0]
  }
  return -1
}

# registers on a clock net, through clock gates
proc clock_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [cone_kind $inst] {
      register {lappend registers $inst}
      gate {lappend registers {*}[clock_registers [[$inst findITerm GCLK] getNet]]}
    }
  }
  return $registers
}

# dict from bank index to the registers of the clock net that exchange data with that bank only
proc bank_facing {clock_net banks} {
  global cone_in cone_out bank_index
  array unset cone_in
  array unset cone_out
  array unset bank_index
  set block [ord::get_db_block]
  set index 0
  foreach bank $banks {
    set bank_index($bank) $index
    incr index
  }
  set facing [dict create]
  foreach inst [clock_registers $clock_net] {
    set name [$inst getName]
    set from -1
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      set from [cone_bank [cone_sources [$data getNet]] $name]
    }
    set to -1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set to [cone_bank [cone_sinks [$output getNet]] $name]
      }
    }
    if {$from >= 0 && $to >= 0 && $from != $to} {
      continue
    }
    set bank [expr {max($from, $to)}]
    if {$bank >= 0} {
      dict lappend facing $bank $inst
    }
  }
  return $facing
}
