# u_bank1 req_ray[4] 300 ps late
# the wire from the spine's driver to each first load inside the bank is given 300 ps, so the spine
# uses about 415 of the port's 377.2 ps while the path still meets setup
foreach load [get_pins -of_objects [get_nets {u_bank1/req_ray[4]}] -filter "direction == input"] {
  set vertex [lindex [$load vertices] 0]
  if {$vertex eq ""} continue
  set edges [$vertex in_edge_iterator]
  set driver [[$edges next] from_pin]
  $edges finish
  set_assigned_delay -net -from $driver -to $load 300
}
