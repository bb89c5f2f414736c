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
# New cells keep a site clear on each side. Abutted to an unchanged flop, a new
# buffer left its SE pin with no access point in flow5's ECO (DRT-1231 on
# u_vd_ta.u_traceback.bank_q[124]_reg), whatever wires were cleared around it.
set new_cells {}
foreach inst $changed {
  if {![info exists master_of([$inst getName])]} { lappend new_cells [$inst getName] }
}
if {$new_cells ne {}} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
puts "ECO [llength $new_cells] new cells padded by a site on each side"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new or resized cell are routed again, and those of
# the cells within 2 um and two rows of them: a new cell can take the access of a
# neighbour's pin, and the router then stops on that pin (DRT-1231) while its old
# wire stands. With no neighbours cleared that stopped flow3's ECO route (SE pin of
# u_vd_normal.u_bmu.q_mag1[55]_reg), and with 0.5 um and one row flow5's (SE pin of
# u_vd_ta.u_traceback.bank_q[124]_reg).
proc clear_wires {insts} {
  set cleared 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
  }
  return $cleared
}
set dbu [[$block getTech] getDbUnitsPerMicron]
set bucket_w [expr {5 * $dbu}]
set reach [expr {2 * $dbu}]
set bucket_h [[lindex [$block getRows] 0] getSite]
set bucket_h [$bucket_h getHeight]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend bucket([expr {[$box xMin] / $bucket_w}],[expr {[$box yMin] / $bucket_h}]) $inst
}
set around {}
foreach inst $changed {
  set box [$inst getBBox]
  set bx [expr {[$box xMin] / $bucket_w}]
  set by [expr {[$box yMin] / $bucket_h}]
  foreach dx {-1 0 1} {
    foreach dy {-2 -1 0 1 2} {
      if {![info exists bucket([expr {$bx + $dx}],[expr {$by + $dy}])]} { continue }
      foreach other $bucket([expr {$bx + $dx}],[expr {$by + $dy}]) {
        set obox [$other getBBox]
        if {[$obox xMax] >= [$box xMin] - $reach && [$obox xMin] <= [$box xMax] + $reach \
            && [$obox yMax] >= [$box yMin] - 2 * $bucket_h && [$obox yMin] <= [$box yMax] + 2 * $bucket_h} {
          set around_set([$other getName]) $other
        }
      }
    }
  }
}
foreach name [array names around_set] { lappend around $around_set($name) }
set rerouted [clear_wires [concat $changed $around]]
puts "ECO $rerouted nets to route again, on [llength $changed] changed cells and the [llength $around] cells beside them"
global_route -end_incremental -congestion_report_file $build/7_eco_congestion.rpt

# ROUTE
# Should the router still stop on a pin without access, that pin's net is cleared
# too and the route runs again, at most three times.
set_thread_count $::env(ROUTE_THREADS)
set log_file $build/7_eco.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/7_eco_drc.rpt -verbose 1} message]} { break }
  if {$attempt >= 3 || ![string match *DRT-1231* $message] || ![file exists $log_file]} {
    error "ECO detailed route stopped: $message"
  }
  set channel [open $log_file]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set stuck {}
  foreach {match pin} $pins {
    # The log names the pin as the database stores it, brackets escaped.
    set slash [string last / $pin]
    foreach name [list [string range $pin 0 [expr {$slash - 1}]] \
                       [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lappend stuck $inst
        break
      }
    }
  }
  if {$stuck eq ""} { error "ECO detailed route stopped on a pin that the log does not name: $message" }
  puts "ECO route attempt $attempt stopped on [llength $stuck] pins without access: cleared [clear_wires $stuck] nets"
}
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
