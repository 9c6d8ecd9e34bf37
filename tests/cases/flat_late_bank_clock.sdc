# u_bank1 clock 200 ps late
# each wire from the top's clock driver to a first clock load inside the bank is given 200 ps
foreach load [get_pins -of_objects [get_nets u_bank1/clk] -filter "direction == input"] {
  set vertex [lindex [$load vertices] 0]
  if {$vertex eq ""} continue
  set edges [$vertex in_edge_iterator]
  set driver [[$edges next] from_pin]
  $edges finish
  set_assigned_delay -net -from $driver -to $load 200
}
