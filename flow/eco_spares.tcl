source flow/load.tcl
source flow/scan_lib.tcl
source flow/spares.tcl

set out $::env(ECO21_DIR)
load_db_corners $::env(ECO21_START).odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# START STATE
# Master and place of every cell, fill included, to prove afterwards that none changed.
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# TAPPED NETS
# Each role names a net of the 2.0 layout. scripts/eco_taps.py found them by their
# function and checks the table against the 2.0 netlist before this stage runs.
set channel [open $::env(ECO21_TAPS)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} { continue }
  lassign [split $line \t] role name
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO21: no net $name for $role" }
  set tap($role) $net
}
close $channel

# SPARE NETLIST
# Output net, cell type, inputs as pin and net. A net is a tapped role or an eco21_
# net made here, and an input that is not listed stays on its tie net. The flop's
# clock, scan input and scan enable are joined below.
# In scan shift the write data and the clear select come from regclk flops that sclk
# reaches about 80 ps before the rclk flops at FF, so the clear term passes an XOR2
# with one input tied low and a buffer, as hold delay.
# Bit 0 of ID is set in the register front end on regclk, where reg_rdata_q has the
# 5 ns period, because rdata_q[0] in the rclk domain has 55 ps left on the
# request-word bound, less than one more gate and its wire. Bit 14 joins the
# register term of rdata_q[14]'s last gate, which has 177 ps left, where its D net
# has 63: that gate ANDs the term with serve and with a select that is high for
# STATUS, so the term needs only hit_status and the register.
set groups {
  seen {
    eco21_seen_p   INV   {A eco21_seen_n}
    eco21_clear_n  NAND2 {A clear_sel B wdata14}
    eco21_clear_d1 XOR2  {A eco21_clear_n}
    eco21_clear_d2 BUF   {A eco21_clear_d1}
    eco21_hold_n   NAND2 {A eco21_seen_p B eco21_clear_d2}
    eco21_seen_d   AOI22 {A1 reset A2 reset B1 eco21_set_n B2 eco21_hold_n}
    eco21_seen_n   SDFH  {D eco21_seen_d}
    eco21_seen_rd  NOR2  {A status_sel_n B eco21_seen_n}
    eco21_read14   AO22  {A1 read14_term A2 read14_term B1 eco21_seen_rd B2 eco21_seen_rd}
  }
  read0 {
    eco21_read0    AO22  {A1 front_read0 A2 front_read0 B1 front_load B2 id_sel}
  }
  flag {
    eco21_flag01   NAND2 {A flag0_n B flag1_n}
    eco21_none01   INV   {A eco21_flag01}
    eco21_set_n    AO22  {A1 count_we_n A2 count_we_n B1 eco21_none01 B2 flag2_n}
  }
}
set redirected {
  eco21_read0  {pin u_regs.u_port.reg_rdata_q[0]_reg D}
  eco21_read14 {loads read14_term}
}

# Where each group's cells join the layout: the drivers of the tapped nets and the
# pins that its outputs take over. The flag group's output goes to the seen group.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [pin_point $iterm] }
  }
  error "ECO21: net [$net getName] has no driver"
}
# A redirected output takes over one pin of a 2.0 cell, or every 2.0 load of a
# tapped net, which the new cell then drives instead.
proc redirected_pins {target} {
  global tap
  lassign $target kind name pin
  if {$kind eq "pin"} { return [list [[db_inst $name] findITerm $pin]] }
  set pins {}
  foreach iterm [$tap($name) getITerms] {
    if {[$iterm isInputSignal] && ![string match $::env(SPARE_PREFIX)_* [[$iterm getInst] getName]]} {
      lappend pins $iterm
    }
  }
  if {$pins eq {}} { error "ECO21: net [$tap($name) getName] of $name has no load to take over" }
  return $pins
}

proc db_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "ECO21: no cell $name" }
  return $inst
}

# SPARE CLUSTERS
# A spare is free while every input sits on its cluster's tie net.
set channel [open [spare_list_path]]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} { continue }
  lassign $line name master cluster x y
  set inst [$block findInst $name]
  if {[string match TIELO* $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set cluster_tie($cluster) [$iterm getNet] }
    }
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {![string match $::env(SPARE_PREFIX)_*_low [[$iterm getNet] getName]]} { set free 0 }
  }
  if {$free} { lappend cluster_free($cluster) $inst }
  lappend cluster_points($cluster) [pin_point [lindex [$inst getITerms] 0]]
}
close $channel
foreach cluster [array names cluster_points] {
  set sx 0
  set sy 0
  foreach point $cluster_points($cluster) {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set count [llength $cluster_points($cluster)]
  set cluster_centre($cluster) [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc spare_type {inst} {
  regexp {^([A-Z0-9]+?)x} [[$inst getMaster] getName] -> type
  if {$type eq "SDFH"} { return SDFH }
  return $type
}

# Each group goes to the nearest cluster that still has a free spare of every type it
# needs, measured from the mean of its join points.
set used {}
set placed_group {}
foreach group {seen read0 flag} {
  set gates [dict get $groups $group]
  set points {}
  foreach {output type inputs} $gates {
    foreach {pin source} $inputs {
      if {[info exists tap($source)]} { lappend points [net_driver_point $tap($source)] }
    }
  }
  foreach {output target} $redirected {
    if {[lsearch -exact $gates $output] < 0} { continue }
    foreach iterm [redirected_pins $target] { lappend points [pin_point $iterm] }
  }
  if {$group eq "flag"} { lappend points $cluster_centre($seen_cluster) }
  set sx 0
  set sy 0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set anchor [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]

  set needed {}
  foreach {output type inputs} $gates { dict incr needed $type }
  set best {}
  set best_distance 1e30
  foreach cluster [lsort -integer [array names cluster_free]] {
    set counts {}
    foreach inst $cluster_free($cluster) { dict incr counts [spare_type $inst] }
    set fits 1
    dict for {type count} $needed {
      if {![dict exists $counts $type] || [dict get $counts $type] < $count} { set fits 0 }
    }
    if {!$fits} { continue }
    lassign $cluster_centre($cluster) cx cy
    set distance [expr {abs($cx - [lindex $anchor 0]) + abs($cy - [lindex $anchor 1])}]
    if {$distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq {}} { error "ECO21: no cluster has the spares of group $group" }
  if {$group eq "seen"} { set seen_cluster $best }
  puts [format "ECO21 group %s in cluster %d, %.1f um from its join points" $group $best [expr {$best_distance / double($dbu)}]]

  foreach {output type inputs} $gates {
    set chosen {}
    foreach inst $cluster_free($best) {
      if {[spare_type $inst] eq $type} { set chosen $inst; break }
    }
    set cluster_free($best) [lsearch -all -inline -not -exact $cluster_free($best) $chosen]
    set spare_of($output) $chosen
    lappend used [list $group $best $output $chosen $inputs]
  }
  lappend placed_group $group $best
}

# CONNECTIONS
# dont_touch comes off the used spares and their tie nets first, since the database
# refuses to change the pins of a held cell or net.
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
}
foreach {group cluster} $placed_group {
  $cluster_tie($cluster) setDoNotTouch 0
}
foreach entry $used {
  [lindex $entry 3] setDoNotTouch 0
}
proc eco_net {name} {
  global tap block
  if {[info exists tap($name)]} { return $tap($name) }
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}
foreach entry $used {
  lassign $entry group cluster output inst inputs
  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [eco_net $source]
    $iterm connect $net
    touch $net
  }
  set output_pin [expr {[spare_type $inst] eq "SDFH" ? "QN" : "Y"}]
  set net [eco_net $output]
  [$inst findITerm $output_pin] connect $net
  touch $net
}
foreach {output target} $redirected {
  foreach iterm [redirected_pins $target] {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $output]
    puts "ECO21 [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now reads $output"
  }
}

# SCAN STITCH
# The flop goes between two ungated rclk flops of a shortest rclk chain, where it
# lengthens the chain's path least, so that the rclk chains stay within one flop.
set flop $spare_of(eco21_seen_n)
set flop_point [pin_point [$flop findITerm CLK]]
set chain_file $::env(ECO21_START_DIR)/scan_chains.txt
set channel [open $chain_file]
set chain_lines [split [read $channel] \n]
close $channel
set header_lines {}
foreach line $chain_lines {
  if {[string match "#*" $line]} { lappend header_lines $line; continue }
  if {[llength $line] == 0} { continue }
  switch [lindex $line 0] {
    chain {
      lassign $line - index domain length scan_in scan_out parity
      set chain_info($index) [list $domain $scan_in $scan_out]
      set chain_flops($index) {}
    }
    flop {
      lassign $line - index position name domain parity gate x y
      lappend chain_flops($index) [list $name $domain $parity $gate $x $y]
    }
  }
}
set shortest 1e9
foreach index [array names chain_flops] {
  if {[lindex $chain_info($index) 0] eq "rclk"} { set shortest [expr {min($shortest, [llength $chain_flops($index)])}] }
}
set fx [expr {[lindex $flop_point 0] / double($dbu)}]
set fy [expr {[lindex $flop_point 1] / double($dbu)}]
set best {}
set best_cost 1e30
foreach index [lsort -integer [array names chain_flops]] {
  if {[lindex $chain_info($index) 0] ne "rclk" || [llength $chain_flops($index)] != $shortest} { continue }
  set flops $chain_flops($index)
  for {set k 0} {$k < [llength $flops] - 1} {incr k} {
    lassign [lindex $flops $k] - - - before_gate ax ay
    lassign [lindex $flops [expr {$k + 1}]] - - - after_gate bx by
    if {$before_gate ne "-" || $after_gate ne "-"} { continue }
    set cost [expr {abs($ax - $fx) + abs($ay - $fy) + abs($bx - $fx) + abs($by - $fy) - abs($ax - $bx) - abs($ay - $by)}]
    if {$cost < $best_cost} {
      set best [list $index $k]
      set best_cost $cost
    }
  }
}
if {$best eq {}} { error "ECO21: no rclk chain can take the flop" }
lassign $best chain k
set before [db_inst [lindex [lindex $chain_flops($chain) $k] 0]]
set after [db_inst [lindex [lindex $chain_flops($chain) [expr {$k + 1}]] 0]]
set after_si [$after findITerm SI]
set link [$after_si getNet]
foreach pin {SI SE CLK} {
  set iterm [$flop findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
}
$after_si disconnect
[$flop findITerm SI] connect $link
$after_si connect [[$flop findITerm QN] getNet]
[$flop findITerm SE] connect [[$after findITerm SE] getNet]
touch $link
touch [[$after findITerm SE] getNet]
set chain_flops($chain) [linsert $chain_flops($chain) [expr {$k + 1}] \
  [list [$flop getName] rclk 0 - [format %.3f $fx] [format %.3f $fy]]]
puts [format "ECO21 scan %s into chain %d between %s and %s, %.1f um added" [$flop getName] $chain \
  [$before getName] [$after getName] $best_cost]

# CLOCK
# The flop joins the rclk leaf of the chain flop after it, so that the shift path
# between them has no skew of its own.
set leaf [[$after findITerm CLK] getNet]
if {![string match clknet_leaf_*_rclk_domain_regs [$leaf getName]]} {
  error "ECO21: [$after getName] is clocked by [$leaf getName], not an ungated rclk leaf"
}
[$flop findITerm CLK] connect $leaf
touch $leaf
puts "ECO21 clock of [$flop getName] on [$leaf getName]"

# Parities follow the chain again: each flop's QN inverts what it shifts in.
set channel [open $out/scan_chains.txt w]
puts $channel "# generated by flow/eco_spares.tcl from $chain_file and the spare flop"
foreach line [lrange $header_lines 1 end] { puts $channel $line }
foreach index [lsort -integer [array names chain_flops]] {
  lassign $chain_info($index) domain scan_in scan_out
  set rows {}
  set parity 0
  set position 0
  foreach entry $chain_flops($index) {
    lassign $entry name flop_domain - gate x y
    set parity [expr {1 - $parity}]
    lappend rows "flop $index $position [scan_plain_name $name] $flop_domain $parity $gate $x $y"
    incr position
  }
  puts $channel "chain $index $domain [llength $rows] $scan_in $scan_out $parity"
  puts $channel [join $rows \n]
}
close $channel

# NOTHING ELSE MOVES
# Every cell keeps its master, place and orientation, and none is added or removed.
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_cell($name)]} {
    lappend faults "added $name"
  } elseif {$start_cell($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend faults "changed $name"
  }
  unset -nocomplain start_cell($name)
}
foreach name [array names start_cell] { lappend faults "removed $name" }
if {$faults ne {}} { error "ECO21: cells changed: [lrange $faults 0 9]" }
check_spares eco21

# WIRES TO ROUTE AGAIN
# Only the nets whose pins changed: the tapped nets, the new nets, the tie nets that
# lost pins, the scan link, the scan enable and the clock leaf.
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out/8_spares_congestion.rpt

# RECORD
set channel [open $out/eco_changes.txt w]
puts $channel "# generated by flow/eco_spares.tcl"
puts $channel "cells_added 0"
puts $channel "cells_removed 0"
puts $channel "spares_used [llength $used]"
puts $channel "nets_changed [dict size $touched]"
foreach entry $used {
  lassign $entry group cluster output inst inputs
  set box [$inst getBBox]
  puts $channel [format "spare %s %s %s cluster %d output %s inputs %s" $group [$inst getName] \
    [[$inst getMaster] getName] $cluster $output [join [lmap {pin source} $inputs {string cat $pin=$source}] ,]]
}
puts $channel "sink [$flop getName] [$leaf getName]"
puts $channel "chain $chain [$before getName] [$flop getName] [$after getName]"
foreach name [lsort [dict keys $touched]] { puts $channel "net $name" }
close $channel

# Distance from each used spare to the drivers and loads of the nets it joins
foreach entry $used {
  lassign $entry group cluster output inst inputs
  set here [pin_point [lindex [$inst getITerms] 0]]
  set far 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} { continue }
      set there [pin_point $other]
      set far [expr {max($far, abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1]))}]
    }
  }
  puts [format "ECO21 spare %-14s %-22s cluster %2d  farthest pin %.1f um" $output [$inst getName] $cluster \
    [expr {$far / double($dbu)}]]
}

estimate_parasitics -global_routing
puts "ECO21 after (global route parasitics)"
report_corner_slack
foreach pin [list [$flop getName]/D {u_regs.u_port.reg_rdata_q[0]_reg/D} {u_regs.u_file.rdata_q[14]_reg/D}] {
  report_checks -through [get_pins $pin] -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks -through [get_pins $pin] -path_delay min -corner fast -digits 1
}
write_db $out/8_spares_grt.odb
