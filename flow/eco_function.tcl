source flow/load.tcl
source flow/scan_lib.tcl
package require json

set out $::env(ECO11_DIR)
load_db_corners $::env(ECO11_START).odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$block getTech] getDbUnitsPerMicron]
set channel [open $out/eco_patch.json]
set patch [json::json2dict [read $channel]]
close $channel

puts "ECO11 before"
report_corner_slack

# START STATE
# Masters and places of the 1.0 cells, to count what changed and to lock them.
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# NETS OF THE PATCH
# A reference names a new net, a net of the layout, an input port, or the output
# pin of a 1.0 cell.
proc eco_net {reference} {
  global block new_nets
  if {[dict exists $reference net]} {
    set name [dict get $reference net]
    if {![info exists new_nets($name)]} {
      set new_nets($name) [odb::dbNet_create $block $name]
    }
    return $new_nets($name)
  }
  if {[dict exists $reference existing]} {
    set net [$block findNet [eco_db_name [dict get $reference existing]]]
    if {$net eq "NULL"} { error "ECO11: no net [dict get $reference existing] in the layout" }
    return $net
  }
  if {[dict exists $reference port]} {
    set bterm [$block findBTerm [dict get $reference port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "ECO11: no port [dict get $reference port]"
    }
    return [$bterm getNet]
  }
  set inst [$block findInst [eco_db_name [dict get $reference inst]]]
  if {$inst eq "NULL"} { error "ECO11: no 1.0 cell [dict get $reference inst]" }
  set iterm [$inst findITerm [dict get $reference pin]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "ECO11: [dict get $reference inst]/[dict get $reference pin] drives no net"
  }
  return $net
}

# The database keeps bus brackets in names escaped, as the netlist writer does.
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_master {name} {
  global db
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "ECO11: no master $name" }
  return $master
}

# BRANCH BUFFERS
# A new cell never loads a 1.0 net directly. Each 1.0 net that the patch reads gets
# one new buffer beside its driver, and the new cells hang on that buffer's output.
# The 1.0 driver then sees one short extra load, and the new net is free for repair,
# which may not buffer a net that 1.0 cells load (RSZ-3006). Without this the ECO's
# gates loaded the 1.0 address decode over long wires, and unchanged read data bits
# lost 186 ps at sign-off (eco11).
set branch_master [eco_master $::env(ECO11_BRANCH_BUFFER)]
set branch_buffers {}
proc eco_pin_net {inst pin reference} {
  global block branch_master branch_buffers branch_of branch_place
  set net [eco_net $reference]
  if {[dict exists $reference net]} { return $net }
  if {[[[$inst getMaster] findMTerm $pin] getIoType] ne "INPUT"} {
    error "ECO11: [$inst getName]/$pin would drive the 1.0 net [$net getName]"
  }
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} { return $net }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne {} && [string match TIE* [[$driver getMaster] getName]]} { return $net }
  set name [$net getName]
  if {[info exists branch_of($name)]} { return $branch_of($name) }

  set index [llength $branch_buffers]
  set buffer [odb::dbInst_create $block $branch_master eco11_branch$index]
  set branch_net [odb::dbNet_create $block eco11_branch_net$index]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
    if {[$iterm isOutputSignal]} { $iterm connect $branch_net }
  }
  if {$driver ne {}} {
    set branch_place([$buffer getName]) [$driver getLocation]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set branch_place([$buffer getName]) [list [$box xMin] [$box yMin]]
  }
  lappend branch_buffers $buffer
  set branch_of($name) $branch_net
  return $branch_net
}

# NEW REGISTERS
# Created first, as the new cones read some of them. Each is made as its scan twin.
set added {}
set new_flops {}
foreach flop [dict get $patch flops] {
  set name [dict get $flop name]
  set inst [odb::dbInst_create $block [eco_master [scan_twin [dict get $flop master]]] [eco_db_name $name]]
  dict for {pin reference} [dict get $flop pins] {
    [$inst findITerm $pin] connect [eco_pin_net $inst $pin $reference]
  }
  lappend new_flops $inst
  lappend added $inst
}

# COPIED CONES
foreach cell [dict get $patch cells] {
  set inst [odb::dbInst_create $block [eco_master [dict get $cell master]] [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [eco_pin_net $inst $pin $reference]
  }
  lappend added $inst
}
set added [concat $added $branch_buffers]
puts "ECO11 [llength $branch_buffers] 1.0 nets read by new cells through a branch buffer"

# MOVED ENDPOINTS
set orphans {}
set moved_pins {}
set touched {}
foreach move [dict get $patch reconnect] {
  set inst [$block findInst [eco_db_name [dict get $move inst]]]
  set iterm [$inst findITerm [dict get $move pin]]
  lappend orphans [[$iterm getNet] getName]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [eco_net [dict get $move to]]
  lappend moved_pins "[dict get $move inst]/[dict get $move pin]"
}
puts "ECO11 [llength $new_flops] registers and [llength [dict get $patch cells]] cone cells added,\
  [llength $moved_pins] pins moved to new cones"

# DEAD LOGIC
# Only the fan-in of the moved pins is swept. The sweep stops at ports, registers,
# SRAMs, clock nets and cells without outputs, so that the tree's dummy loads and the
# taps stay.
proc eco_has_load {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

set removed {}
# Nets are kept by name, as a net can be reached twice and is destroyed once.
while {[llength $orphans] > 0} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL"} { continue }
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [eco_has_load $net]} { continue }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq {}} { continue }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || ![$master isCore]} { continue }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_has_load [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} { continue }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend orphans [$input getName]
      dict set touched [$input getName] 1
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "ECO11 [llength $removed] cells removed with the logic they served"

# FIRST PLACES
# Each new cell starts at the mean of the 1.0 pins that it connects, then of its
# neighbours, and is legalized into free sites with every 1.0 cell locked.
foreach inst $added {
  set placed([$inst getName]) 0
}
foreach buffer $branch_buffers {
  $buffer setLocation {*}$branch_place([$buffer getName])
  $buffer setPlacementStatus PLACED
  set placed([$buffer getName]) 1
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    if {[info exists branch_place([$inst getName])]} { continue }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} { continue }
        set other_name [$other_inst getName]
        if {[info exists placed($other_name)] && !$placed($other_name)} { continue }
        lassign [$other_inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + [$box xMin]}]
        set sum_y [expr {$sum_y + [$box yMin]}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      set placed([$inst getName]) 1
    }
  }
}
foreach inst $added {
  if {!$placed([$inst getName])} { error "ECO11: no place found for [$inst getName]" }
}

# Names come escaped from the database, so the timer reads brackets as characters.
proc eco_cells {insts} {
  return [get_cells [lmap inst $insts {$inst getName}]]
}

proc eco_legalize {} {
  global block start_master
  set locked {}
  foreach inst [$block getInsts] {
    if {[info exists start_master([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -instances [eco_cells $added] -left 1 -right 1
eco_legalize

# CLOCKS OF THE NEW REGISTERS
# Each new flop joins the nearest leaf buffer below its own clock driver. The tree
# keeps its cells, places and wires, so these flops are the only new sinks.
proc eco_leaf_nets {net} {
  set leaves {}
  set stack [list $net]
  set seen {}
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} { continue }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(DFF|SDF)} [$master getName]]} {
        set has_sink 1
      } elseif {[regexp {^(BUF|CKBUF|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      }
    }
    if {$has_sink} { lappend leaves $net }
  }
  return $leaves
}

set new_sinks {}
foreach flop [dict get $patch flops] {
  set inst [$block findInst [eco_db_name [dict get $flop name]]]
  set clock [dict get $flop clock]
  set root [eco_net $clock]
  set best {}
  set best_distance 1e30
  lassign [$inst getLocation] flop_x flop_y
  foreach leaf [eco_leaf_nets $root] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} { error "ECO11: no leaf buffer below the clock of [dict get $flop name]" }
  [$inst findITerm CLK] connect $best
  lappend new_sinks [list [dict get $flop name] [$best getName] [expr {$best_distance / double($dbu)}]]
}
foreach sink $new_sinks {
  puts [format "ECO11 clock %s on %s, %.1f um from its driver" {*}$sink]
}

# SCAN STITCH
# A new flop goes between two neighbours of the rclk chain that it lengthens least,
# and a chain takes at most two new flops, so that the chains stay within 10%.
set chain_file $::env(ECO11_START_DIR)/scan_chains.txt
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
      set chain_added($index) 0
    }
    flop {
      lassign $line - index position name domain parity gate x y
      lappend chain_flops($index) [list $name $domain $parity $gate $x $y]
    }
  }
}
set chain_limit 2
foreach inst $new_flops {
  set name [scan_plain_name [$inst getName]]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set best {}
  set best_cost 1e30
  foreach index [lsort -integer [array names chain_flops]] {
    if {[lindex $chain_info($index) 0] ne "rclk" || $chain_added($index) >= $chain_limit} { continue }
    set flops $chain_flops($index)
    for {set k 0} {$k < [llength $flops] - 1} {incr k} {
      lassign [lindex $flops $k] - - - - ax ay
      lassign [lindex $flops [expr {$k + 1}]] - - - - bx by
      set cost [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - abs($ax - $bx) - abs($ay - $by)}]
      if {$cost < $best_cost} {
        set best [list $index $k]
        set best_cost $cost
      }
    }
  }
  if {$best eq {}} { error "ECO11: no rclk chain can take $name" }
  lassign $best index k
  set before [$block findInst [eco_db_name [lindex [lindex $chain_flops($index) $k] 0]]]
  set after [$block findInst [eco_db_name [lindex [lindex $chain_flops($index) [expr {$k + 1}]] 0]]]
  set after_si [$after findITerm SI]
  set link [$after_si getNet]
  $after_si disconnect
  [$inst findITerm SI] connect $link
  $after_si connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$after findITerm SE] getNet]
  set chain_flops($index) [linsert $chain_flops($index) [expr {$k + 1}] [list $name rclk 0 - $x $y]]
  incr chain_added($index)
  puts [format "ECO11 scan %s into chain %d between %s and %s" $name $index [$before getName] [$after getName]]
}

# Parities follow the chain again: each flop's QN inverts what it shifts in.
set channel [open $out/scan_chains.txt w]
puts $channel "# generated by flow/eco_function.tcl from $chain_file and the new flops"
foreach line [lrange $header_lines 1 end] { puts $channel $line }
foreach index [lsort -integer [array names chain_flops]] {
  lassign $chain_info($index) domain scan_in scan_out
  set rows {}
  set parity 0
  set position 0
  foreach flop $chain_flops($index) {
    lassign $flop name flop_domain - gate x y
    set parity [expr {1 - $parity}]
    lappend rows "flop $index $position $name $flop_domain $parity $gate $x $y"
    incr position
  }
  puts $channel "chain $index $domain [llength $rows] $scan_in $scan_out $parity"
  puts $channel [join $rows \n]
}
close $channel

# Placed and stitched, before any repair
write_db $out/8_function_placed.odb
estimate_parasitics -placement
puts "ECO11 placed, before repair"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1

# REPAIR
# Only the new cells and nets may change: every 1.0 cell is kept as it is.
# Nets driven by 1.0 cells are held too, new loads on them included, since the
# resizer cannot buffer a net whose loads it may not touch (RSZ-3006).
foreach inst [$block getInsts] {
  if {[info exists start_master([$inst getName])]} { $inst setDoNotTouch 1 }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set new_driver 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![info exists start_master([[$iterm getInst] getName])]} { set new_driver 1 }
  }
  if {!$new_driver} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_master($name)]} {
    lappend changed $inst
  } elseif {$start_master($name) ne [[$inst getMaster] getName]} {
    error "ECO11: 1.0 cell $name was resized"
  }
}
set_placement_padding -instances [eco_cells $changed] -left 1 -right 1
eco_legalize
set_placement_padding -global -left 0 -right 0

# WIRES TO ROUTE AGAIN
# Only the nets that changed: those of every new cell, and those that lost a pin to
# a removed cell or a moved endpoint. A pin left without access by a new neighbour
# is handed to the next route attempt.
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    dict set touched [$net getName] 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  dict set rerouted $name 1
}

# Wires of the first route that end without extension on a routing tile edge are
# cleared too, as the 1.0 ECO stage found (DRT-1231 on an untouched pin).
set grid [$block getGCellGrid]
foreach x [$grid getGridX] { set edge_x($x) 1 }
foreach y [$grid getGridY] { set edge_y($y) 1 }
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $::odb::dbWireDecoder_POINT_EXT} { continue }
    lassign [$decoder getPoint_ext] x y extension
    if {$extension == 0 && ([info exists edge_x($x)] || [info exists edge_y($y)])} {
      odb::dbWire_destroy $wire
      dict set rerouted [$net getName] 1
      break
    }
  }
}
global_route -end_incremental -congestion_report_file $out/8_function_congestion.rpt

# RECORD
set removed_count [llength $removed]
set channel [open $out/eco_changes.txt w]
puts $channel "# generated by flow/eco_function.tcl"
puts $channel "cells_added [llength $changed]"
puts $channel "cells_removed $removed_count"
puts $channel "cells_resized 0"
puts $channel "nets_rerouted [dict size $rerouted]"
foreach inst $changed { puts $channel "added [$inst getName] [[$inst getMaster] getName]" }
foreach name $removed { puts $channel "removed $name" }
foreach sink $new_sinks { puts $channel "sink [lindex $sink 0] [lindex $sink 1]" }
foreach pin $moved_pins { puts $channel "moved $pin" }
close $channel
puts "ECO11 [llength $changed] cells added, $removed_count removed, [dict size $rerouted] nets to route again"

estimate_parasitics -global_routing
puts "ECO11 after (global route parasitics)"
report_corner_slack
report_tns -digits 1
write_db $out/8_function_grt.odb
