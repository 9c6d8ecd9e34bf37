source flow/open.tcl
read_db $out/grt.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# detailed routing, on more threads when it runs alone
set reports $out/drt
file mkdir $reports
set_thread_count $route_threads
detailed_route -output_drc $reports/drc.rpt -save_guide_updates -verbose 1 -droute_end_iter $route_iterations

write_db $out/routed.odb
