source flow/load.tcl
load_db_corners $build/4_cts.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# CONSTRAINTS AFTER THE TREE
# The port budgets follow the mean clock arrival, which only exists once the tree
# is built, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

puts "REPAIR before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block, whose nets then
# cross the die with a slow edge. Each tied pin gets a cell of its own beside it.
repair_tie_fanout [join $::env(TIE_LO) /]
repair_tie_fanout [join $::env(TIE_HI) /]
estimate_parasitics -placement

# SETUP, THEN HOLD
# Hold is repaired at both corners with a margin for the step from the placement
# estimate to extracted wires. Setup may not get worse while hold is mended.
repair_design -slew_margin $::env(SLEW_MARGIN)
estimate_parasitics -placement
allow_setup_vt
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
set_dont_use_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# LEGALIZE
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
source flow/spares.tcl
check_spares repair
write_db $build/4_repair.odb

puts "REPAIR after"
report_corner_slack
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
