source flow/load.tcl
load_db $build/5_route.odb

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $build/6_antenna.rpt
source flow/spares.tcl
check_spares final

# FINAL VIEWS
# The database and the DEF are written before any extraction, which would drop
# the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
read_flow_sdc
write_sdc -no_timestamp $build/6_final.sdc
