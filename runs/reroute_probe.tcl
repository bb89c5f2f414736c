# The ECO route's steps on the routed 2.0 layout with no change at all: the same
# incremental global route and detailed route as flow/eco_spares.tcl and
# flow/eco_spares_route.tcl, with no spare rewired and no wire destroyed. The router's
# markers go to PROBE_OUT/drc.rpt and the routed layout to PROBE_OUT/null.def, to be
# compared with build/flow/7_eco.def by scripts/eco_rerouted.py.
# PROBE_END_ITER, if set, stops the router after that iteration, so that the report
# holds the markers of its first passes.
# Run from a flow checkout with a built 2.0 layout:
#   make or-run SCRIPT=runs/reroute_probe.tcl PROBE_OUT=build/probe_reroute
source flow/load.tcl
set out $::env(PROBE_OUT)
file mkdir $out
load_db_corners $build/7_eco.odb
set ::clock_tree_built 1
read_flow_sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
if {[info exists ::env(PROBE_END_ITER)]} {
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(PROBE_END_ITER) -verbose 1
} else {
  detailed_route -output_drc $out/drc.rpt -verbose 1
  write_def $out/null.def
}
