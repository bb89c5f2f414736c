source flow/load.tcl
load_db_corners $build/6_final.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# SIGN-OFF PARASITICS
# The repair works on the sign-off command's own extraction of the routed layout,
# one file per corner, so that it sees the slack that sign-off sees.
read_spef -corner slow $::env(ECO_SPEF_DIR)/$::env(LIB_CORNER).spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/$::env(FAST_CORNER).spef

puts "ECO before"
report_corner_slack
report_tns -digits 1

# REPAIR
remove_fillers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    set master_of([$inst getName]) [[$inst getMaster] getName]
  }
}
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Only new and resized cells may move: every other cell is locked around the
# legalization and released after it.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} { continue }
  if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend changed $inst
  }
}
puts "ECO [llength $changed] new or resized cells, [llength $locked] locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new or resized cell are routed again.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "ECO $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $build/7_eco_congestion.rpt

# ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $build/7_eco_antenna.rpt

write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog $build/7_eco.v
write_sdc -no_timestamp $build/7_eco.sdc

puts "ECO after (placement parasitics on the changed nets)"
estimate_parasitics -global_routing
report_corner_slack
