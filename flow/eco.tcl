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

# REGISTER-DOMAIN SCAN INPUT IN CAPTURE
# In capture the register domain runs on sclk alone, and sign-off times its chain's
# scan_in[31] from that domain's own mean clock arrival (about 77 ps at FF), where the
# flow SDC counts every scan input from sclk's mean over the whole block. With the pin
# below its chain's head, run flow6 missed that hold by 15 ps at FF in capture only.
# The port's hold here counts from a register of that domain, as in capture.
set register_reference [lindex [at_mean_arrival regclk] 3]
set_input_delay -clock sclk -reference_pin $register_reference -min 0 [get_ports {scan_in[31]}]
puts "ECO scan_in\[31\] hold counted from [get_full_name $register_reference]"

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
# New cells keep a site clear on each side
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
# the cells within 2 um and two rows of them, since a new cell can take the access
# of a neighbour's pin.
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

# Wires cut at a routing tile edge are cleared too. The first route leaves a few
# segments split at a tile edge, each piece ending there with no extension. Where
# that end lies on a pin and every access point of the pin lies beyond the edge,
# the first pass of the ECO route gives the pin to the tile without its access
# points and stops (DRT-1231), although the net is untouched. In flow5 that was
# net7777 at x = 99.75 um on the SE pin of u_vd_ta.u_traceback.bank_q[124]_reg.
set grid [$block getGCellGrid]
foreach x [$grid getGridX] { set edge_x($x) 1 }
foreach y [$grid getGridY] { set edge_y($y) 1 }
set decoder [odb::dbWireDecoder]
set cut_nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $::odb::dbWireDecoder_POINT_EXT} { continue }
    lassign [$decoder getPoint_ext] x y extension
    if {$extension == 0 && ([info exists edge_x($x)] || [info exists edge_y($y)])} {
      lappend cut_nets $net
      break
    }
  }
}
foreach net $cut_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO [llength $cut_nets] nets with wires cut at a tile edge cleared: [lmap net $cut_nets {$net getName}]"

global_route -end_incremental -congestion_report_file $build/7_eco_congestion.rpt

source flow/spares.tcl
check_spares eco

# The detailed route runs in sessions of its own on this database
write_db $build/7_eco_grt.odb
