source flow/load.tcl
set out $::env(ECO21_DIR)
load_db $out/8_spares_grt.odb
read_flow_sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# PINS LEFT WITHOUT ACCESS
# Every earlier attempt stopped on DRT-1231, and the nets of the pins that it names
# are routed again from their guides. Such a net is not one that the ECO changed,
# so each is named in the log.
set block [ord::get_db_block]
set attempt $::env(ECO_ATTEMPT)
set stuck_nets {}
for {set earlier 1} {$earlier < $attempt} {incr earlier} {
  set channel [open $out/8_spares_route$earlier.log]
  set pins [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$pins eq ""} { error "ECO21 route attempt $earlier stopped without naming a pin (DRT-1231)" }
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
    if {$net eq "NULL"} { error "ECO21 route: no net on pin $pin named by attempt $earlier" }
    if {[lsearch -exact $stuck_nets $net] < 0} { lappend stuck_nets $net }
  }
}
foreach net $stuck_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "ECO21 route: net [$net getName] was routed again and its pin still has no access point"
  }
  odb::dbWire_destroy $wire
}
puts "ECO21 route attempt $attempt, unchanged nets cleared after earlier stops: [lmap net $stuck_nets {$net getName}]"

# ROUTE
# Fill stays as placed in release 2.0, since no cell moved.
set_thread_count $::env(ROUTE_THREADS)
set drc_report $out/8_spares_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file size $drc_report] > 0} {
  error "ECO21 detailed route ended with violations, see $drc_report"
}
check_placement -verbose

write_db $out/8_spares.odb
write_def $out/8_spares.def
write_verilog $out/8_spares.v
write_sdc -no_timestamp $out/8_spares.sdc
