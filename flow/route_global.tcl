source flow/load.tcl
load_db_corners $build/4_repair.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# GLOBAL ROUTE
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
# ASAP7's technology LEF has no antenna rules, so no diodes are inserted; the final
# stage still runs check_antennas.
global_route -congestion_report_file $build/5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

puts "GRT before repair"
report_corner_slack
report_tns -digits 1

# REPAIR ON ROUTED ESTIMATES
# The moved and added cells are routed again incrementally.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
allow_setup_vt
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
set_dont_use_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_grt_congestion_repair.rpt
estimate_parasitics -global_routing

# SECOND HOLD PASS
# Legalizing and routing the first pass's cells moves wires again. In runs flow4
# and flow5 that left the write enable of u_vd_normal.u_bank0.u_ram at 4.3 ps
# against the 8 ps margin, and extraction then read it below zero.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_grt_congestion_hold.rpt
check_placement -verbose
estimate_parasitics -global_routing
global_connect
source flow/spares.tcl
check_spares global_route
write_db $build/5_grt.odb

puts "GRT after repair"
report_corner_slack
puts "GRT SRAM pins hold fast"
report_checks -corner fast -path_delay min -to [get_cells -hierarchical -filter "ref_name =~ fake*"] \
  -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
