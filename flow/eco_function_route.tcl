source flow/load.tcl
set out $::env(ECO11_DIR)
set stage $::env(ECO11_STAGE)
load_db_corners $out/${stage}_grt.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# PINS LEFT WITHOUT ACCESS
# Every earlier attempt stopped on DRT-1231, and the nets of the pins that it names
# are routed again from their guides.
set block [ord::get_db_block]
set attempt $::env(ECO_ATTEMPT)
set stuck_nets {}
for {set earlier 1} {$earlier < $attempt} {incr earlier} {
  set channel [open $out/${stage}_route$earlier.log]
  set pins [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$pins eq ""} { error "ECO11 route attempt $earlier stopped without naming a pin (DRT-1231)" }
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
    if {$net eq "NULL"} { error "ECO11 route: no net on pin $pin named by attempt $earlier" }
    if {[lsearch -exact $stuck_nets $net] < 0} { lappend stuck_nets $net }
  }
}
foreach net $stuck_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "ECO11 route: net [$net getName] was routed again and its pin still has no access point"
  }
  odb::dbWire_destroy $wire
}
puts "ECO11 route attempt $attempt, nets cleared after earlier stops: [lmap net $stuck_nets {$net getName}]"

# ROUTE
set_thread_count $::env(ROUTE_THREADS)
set drc_report $out/${stage}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file size $drc_report] > 0} {
  error "ECO11 detailed route ended with violations, see $drc_report"
}

# FILL AND CHECKS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $out/${stage}_antenna.rpt

write_db $out/$stage.odb
write_def $out/$stage.def
write_verilog $out/$stage.v
write_sdc -no_timestamp $out/$stage.sdc

puts "ECO11 after route (global route parasitics on the changed nets)"
estimate_parasitics -global_routing
report_corner_slack
