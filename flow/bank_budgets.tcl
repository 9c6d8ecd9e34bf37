# partition budgets in the top's setup repair
# the bank's timing view gives each port its real timing, so the top's repair takes a spine path as
# met while it uses more of the period than the bank's budget leaves it: in run 50, miss_valid of
# u_bank1 had 149 ps of slack here and used 596 of its 565.8 ps in flat timing. a port whose budget
# is tighter than its slack gets a max delay on its paths, by the difference, for the repair only.
# the figures are those of sdc/rtm_bank_func.sdc, and the mean clock arrival at the bank's flops
# is the view's routed mean with the late derate, behind the top's arrival at the clock pin
set bank_budget_period 943.0
set bank_budget_uncertainty 30.0
set bank_budget_derate 1.05
set bank_budget_guard 25.0

proc bank_port_budget {port direction} {
  global bank_budget_period
  regsub {\[\d+\]$} $port {} bus
  set share [expr {$direction eq "output" ? 0.60 : 0.40}]
  if {$direction eq "input"} {
    switch $bus {
      fill_data {set share 0.45}
      req_tag - rst_n {set share 0.42}
    }
  }
  return [expr {$share * $bank_budget_period}]
}

# required time less arrival, and arrival, of the worst path at a pin
proc bank_pin_times {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_slack_path $vertex max]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  set slack [sta::time_sta_ui [$path slack]]
  if {abs($slack) > 1e6} {
    return {}
  }
  return [list $slack [sta::time_sta_ui [$path arrival]]]
}

# the max delays, each as {direction pin value}, for the setup repair that follows
proc bank_budget_exceptions {view_dir} {
  global bank_budget_period bank_budget_uncertainty bank_budget_derate bank_budget_guard
  set stream [open $view_dir/clock.txt]
  set tree_mean ""
  foreach line [split [read $stream] \n] {
    if {[regexp {^all_sinks \d+ \S+ (\S+) \S+$} $line -> tree_mean]} {
      break
    }
  }
  close $stream
  if {$tree_mean eq ""} {
    error "bank budgets: no all_sinks line in $view_dir/clock.txt"
  }
  sta::find_requireds
  set exceptions {}
  set worst ""
  foreach bank [get_cells * -filter "ref_name == rtm_bank"] {
    set name [get_full_name $bank]
    set clock_pin [get_pins $name/clk]
    set mean [expr {[get_property $clock_pin arrival_max_rise] + $bank_budget_derate * $tree_mean}]
    foreach pin [get_pins -of_objects $bank] {
      set port [string range [get_full_name $pin] [string length $name/] end]
      if {$port eq "clk" || [string match scan_* $port]} {
        continue
      }
      set direction [get_property $pin direction]
      set times [bank_pin_times $pin]
      if {$times eq ""} {
        continue
      }
      lassign $times slack arrival
      set budget [bank_port_budget $port $direction]
      if {$direction eq "input"} {
        # arrival at the pin by the mean clock plus the budget
        set margin [expr {$slack + $arrival - $mean - $budget}]
      } elseif {$direction eq "output"} {
        # the spine's share after the pin, counted from the mean clock
        set margin [expr {$mean + $bank_budget_period - $bank_budget_uncertainty - $budget - $arrival}]
      } else {
        continue
      }
      # only ports that come near their budget, since every exception slows the timer
      if {$margin > 0 && $slack - $margin < $bank_budget_guard} {
        lappend exceptions [list $direction $pin [expr {$bank_budget_period - $margin}]]
        if {$worst eq "" || $slack - $margin < $worst} {
          set worst [expr {$slack - $margin}]
        }
      }
    }
  }
  foreach exception $exceptions {
    lassign $exception direction pin value
    if {$direction eq "input"} {
      set_max_delay -to $pin $value
    } else {
      set_max_delay -through $pin $value
    }
  }
  puts [format "bank budgets: %d ports within %.0f ps of their budgets held to them in setup repair%s" \
    [llength $exceptions] $bank_budget_guard [expr {$worst eq "" ? "" : [format ", worst %.1f ps" $worst]}]]
  return $exceptions
}

proc bank_budget_clear {exceptions} {
  foreach exception $exceptions {
    lassign $exception direction pin value
    if {$direction eq "input"} {
      unset_path_exceptions -to $pin -setup
    } else {
      unset_path_exceptions -through $pin -setup
    }
  }
}
