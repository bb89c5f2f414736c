source flow/load.tcl
load_db $build/3_gpl.odb
read_flow_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# RCLK CONTROLLER
# The controller moves to the centre of the sinks it clocks, counted through
# its clock gates, so the tree below it is balanced and the trunk from the pin
# carries the distance instead.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set out [[$inst findITerm GCLK] getNet]
      if {$out ne "NULL"} {
        set sinks [concat $sinks [clock_sinks $out]]
      }
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}

set controller {}
foreach inst [$block getInsts] {
  if {[string match u_occ_rclk.* [$inst getName]]} {
    lappend controller $inst
  }
}
if {$controller eq {}} {
  error "no cell of u_occ_rclk"
}
set clock_net NULL
set clock_fanout 0
foreach inst $controller {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    set outside 0
    foreach sink [$net getITerms] {
      if {![string match u_occ_rclk.* [[$sink getInst] getName]]} { incr outside }
    }
    if {$outside > $clock_fanout} {
      set clock_fanout $outside
      set clock_net $net
    }
  }
}
set sum_x 0.0
set sum_y 0.0
set sinks [clock_sinks $clock_net]
foreach inst $sinks {
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set centre_x [expr {round($sum_x / [llength $sinks])}]
set centre_y [expr {round($sum_y / [llength $sinks])}]
puts [format "PLACE u_occ_rclk: %d cells to %.2f %.2f, centre of %d sinks of %s" [llength $controller] \
  [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [llength $sinks] [$clock_net getName]]
foreach inst $controller {
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
}

# PORT BUFFERS AND REPAIR
# Setup is repaired here with ideal clocks, so the placed timing already
# shows what the RTL leaves and long nets get trees instead of slew chains.
# The 5% derates of sign-off already apply here, so the repair aims at the slack that
# the extracted layout will show rather than 50 ps above it.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
estimate_parasitics -placement
# At 950 MHz the recurrences need SLVT where sizing alone falls short, and a swap
# made here is placed with its neighbours rather than squeezed in after the tree.
allow_setup_vt
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
set_dont_use_cells
estimate_parasitics -placement

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SPARES
source flow/spares.tcl
check_spares place
set units {u_vd_normal u_vd_ta u_ta_detect u_realign u_input u_events u_select u_out_fifo u_regs \
  u_occ_rclk u_occ_cclk}
report_spare_reach $units

report_design_area
write_db $build/3_place.odb

# PICTURE
# Synthesis names most gates without their unit, so each takes the unit most
# of its neighbours have, in two passes, before the picture is drawn by unit.
foreach inst [$block getInsts] {
  set unit -
  regexp {^(u_[a-z_]+?)\.} [$inst getName] -> unit
  set unit_of($inst) [expr {$unit in $units ? $unit : "-"}]
}
foreach pass {1 2} {
  foreach inst [$block getInsts] {
    if {$unit_of($inst) ne "-" || [[$inst getMaster] isBlock]} { continue }
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} { continue }
      if {[llength [$net getITerms]] > 32} { continue }
      foreach other [$net getITerms] {
        set unit $unit_of([$other getInst])
        if {$unit ne "-"} { incr votes($unit) }
      }
    }
    set best -
    set most 0
    foreach {unit count} [array get votes] {
      if {$count > $most} { set best $unit; set most $count }
    }
    set next($inst) $best
  }
  foreach {inst unit} [array get next] { set unit_of($inst) $unit }
  array unset next
}
set fh [open $build/3_place_cells.txt w]
set die [$block getDieArea]
puts $fh "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set keepout [[lindex [$block getBlockages] 0] getBBox]
puts $fh "keepout - [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $fh "$kind $unit_of($inst) [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $fh
exec $::env(PYTHON_EXE) flow/picture.py $build/3_place_cells.txt $build/3_place.png
