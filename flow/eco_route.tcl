source flow/load.tcl
load_db_corners $build/7_eco_grt.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
read_spef -corner slow $::env(ECO_SPEF_DIR)/$::env(LIB_CORNER).spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/$::env(FAST_CORNER).spef

# PINS LEFT WITHOUT ACCESS
# Every earlier attempt of this ECO stopped on DRT-1231, and the nets of the pins
# that it names are routed again from their guides. The log gives the pin with its
# brackets escaped, as the database stores the name.
set block [ord::get_db_block]
set attempt $::env(ECO_ATTEMPT)
set stuck_nets {}
for {set earlier 1} {$earlier < $attempt} {incr earlier} {
  set channel [open $build/7_eco_route$earlier.log]
  set pins [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$pins eq ""} { error "ECO route attempt $earlier stopped without naming a pin (DRT-1231)" }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set owner [string range $pin 0 [expr {$slash - 1}]]
    set term [string range $pin [expr {$slash + 1}] end]
    if {$owner eq "PIN"} {
      set bterm [$block findBTerm $term]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set inst [$block findInst $owner]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL"} { error "ECO route: no net on pin $pin named by attempt $earlier" }
    if {[lsearch -exact $stuck_nets $net] < 0} { lappend stuck_nets $net }
  }
}
foreach net $stuck_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "ECO route: net [$net getName] was routed again and its pin still has no access point"
  }
  odb::dbWire_destroy $wire
}
puts "ECO route attempt $attempt, nets cleared after earlier stops: [lmap net $stuck_nets {$net getName}]"

# ROUTE
set_thread_count $::env(ROUTE_THREADS)
set drc_report $build/7_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file size $drc_report] > 0} {
  error "ECO detailed route ended with violations, see $drc_report"
}

# FILL AND CHECKS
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
