source flow/load.tcl
load_db $build/5_grt.odb
set_thread_count $::env(ROUTE_THREADS)

# DETAILED ROUTE
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1
source flow/spares.tcl
check_spares route
write_db $build/5_route.odb
