# u_bank1 req_ray[5] without a timed path
# every arc of the spine cell that drives the port is disabled
foreach load [get_pins -of_objects [get_nets {u_bank1/req_ray[5]}] -filter "direction == input"] {
  set vertex [lindex [$load vertices] 0]
  if {$vertex eq ""} continue
  set edges [$vertex in_edge_iterator]
  set driver [[$edges next] from_pin]
  $edges finish
  set_disable_timing [get_cells -of_objects $driver]
}
