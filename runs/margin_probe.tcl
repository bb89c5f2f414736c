# Worst setup endpoints at SS and worst hold endpoints at FF, on the flow's
# global-route estimate (PROBE_STAGE=grt) or on an extraction of the routed
# layout (PROBE_STAGE=final, PROBE_SPEF_DIR with SS.spef and FF.spef).
# Run from a flow checkout: make or-run SCRIPT=runs/margin_probe.tcl
source flow/load.tcl
set stage $::env(PROBE_STAGE)
set count [expr {[info exists ::env(PROBE_COUNT)] ? $::env(PROBE_COUNT) : 500}]

if {$stage eq "grt"} {
  load_db_corners $build/5_grt.odb
} else {
  load_db_corners $build/6_final.odb
}
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PARASITICS
if {$stage eq "grt"} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
  global_route
  estimate_parasitics -global_routing
} else {
  read_spef -corner slow $::env(PROBE_SPEF_DIR)/$::env(LIB_CORNER).spef
  read_spef -corner fast $::env(PROBE_SPEF_DIR)/$::env(FAST_CORNER).spef
}

# ENDPOINTS
puts "PROBE setup slow"
report_checks -corner slow -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -format end -digits 2
puts "PROBE hold fast"
report_checks -corner fast -path_delay min -group_path_count $count -endpoint_path_count 1 \
  -format end -digits 2
puts "PROBE end"
