source [file join [file dirname [info script]] scan_lib.tcl]

# SETTINGS
set scan_roots {rclk u_occ_rclk cclk u_occ_cclk regclk u_regclk_mux}
set scan_controllers {u_occ_rclk u_occ_cclk}
set scan_chain_plan {rclk 30 cclk 1 regclk 1}   ;# chains per domain, in port order
set scan_untangle_window 24
set scan_report_dir build/flow
if {[info exists ::env(SCAN_REPORT_DIR)]} {
  set scan_report_dir $::env(SCAN_REPORT_DIR)
}

# ORDERING PROCS

proc scan_distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

# Cuts flops sorted west to east into count strips whose sizes differ by one at most.
proc scan_strips {flops count} {
  set flops [lsort -real -index 1 [lsort -index 0 $flops]]
  set total [llength $flops]
  set strips {}
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set size [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
    lappend strips [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $strips
}

# Serpentine over an even number of upright lanes, so the chain starts and ends at
# the south side of its region, where the scan pins are.
proc scan_serpentine {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1.0)}]
  set half_lanes [expr {max(1, round(sqrt([llength $flops] * $width / (3.0 * $height)) / 2.0))}]
  set order {}
  set lane 0
  foreach strip [scan_strips $flops [expr {2 * $half_lanes}]] {
    if {$lane % 2} {
      lappend order {*}[lsort -real -decreasing -index 2 $strip]
    } else {
      lappend order {*}[lsort -real -index 2 $strip]
    }
    incr lane
  }
  return $order
}

# Windowed 2-opt: reverses a stretch wherever that shortens the walk. Both ends stay.
proc scan_untangle {order window} {
  set last [expr {[llength $order] - 1}]
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    for {set i 0} {$i < $last - 1} {incr i} {
      set a [lindex $order $i]
      set b [lindex $order [expr {$i + 1}]]
      set ab [scan_distance $a $b]
      set stop [expr {min($i + $window, $last - 1)}]
      for {set j [expr {$i + 2}]} {$j <= $stop} {incr j} {
        set c [lindex $order $j]
        set d [lindex $order [expr {$j + 1}]]
        set gain [expr {$ab + [scan_distance $c $d] - [scan_distance $a $c] - [scan_distance $b $d]}]
        if {$gain > 1e-6} {
          set order [lreplace $order [expr {$i + 1}] $j {*}[lreverse [lrange $order [expr {$i + 1}] $j]]]
          set b [lindex $order [expr {$i + 1}]]
          set ab [scan_distance $a $b]
          set changed 1
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  return $order
}

proc scan_walk_length {order} {
  set length 0.0
  for {set k 1} {$k < [llength $order]} {incr k} {
    set length [expr {$length + [scan_distance [lindex $order [expr {$k - 1}]] [lindex $order $k]]}]
  }
  return $length
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
lassign [scan_exclusions $block $scan_controllers $scan_roots clock_cache] excluded sync_prefixes
set problems {}
foreach {domain count} $scan_chain_plan {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![scan_is_flop $master]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $excluded $name]} {
    if {[scan_is_scan_flop $master]} {
      lappend problems "[scan_plain_name $name]: excluded ([dict get $excluded $name]) but swapped"
    }
    continue
  }
  if {![scan_is_scan_flop $master]} {
    lappend problems "[scan_plain_name $name]: $master was not swapped"
    continue
  }
  lassign [scan_clock_source [[$inst findITerm CLK] getNet] $scan_roots clock_cache] domain gate inversions
  if {![info exists flops($domain)] || $inversions % 2} {
    lappend problems "[scan_plain_name $name]: no shift clock ($domain, $inversions inversions)"
    continue
  }
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    lappend problems "[scan_plain_name $name]: SE unconnected"
  }
  if {![$inst isPlaced]} {
    lappend problems "[scan_plain_name $name]: not placed"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops($domain) [list $name $x $y [expr {$gate eq "" ? "-" : $gate}]]
}
if {[llength $problems] > 0} {
  puts [join [lrange $problems 0 49] \n]
  error "scan_stitch: [llength $problems] problems with the scan flops"
}

# CHAIN ORDER
set chain_index 0
set chains {}
foreach {domain count} $scan_chain_plan {
  if {[llength $flops($domain)] < $count} {
    error "scan_stitch: $domain has [llength $flops($domain)] scan flops for $count chains"
  }

  # Ports of the domain in west to east order when they are placed already.
  set ports {}
  set placed 1
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {$chain_index + $k}]
    set bterm [scan_find_bterm $block scan_in\[$index\]]
    if {$bterm eq "NULL"} {
      error "scan_stitch: no port scan_in\[$index\]"
    }
    set pin_x 0
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      set placed 0
    } else {
      set pin_x [[$bterm getBBox] xMin]
    }
    lappend ports [list $index $pin_x]
  }
  if {$placed} {
    set ports [lsort -integer -index 1 $ports]
  }

  foreach strip [scan_strips $flops($domain) $count] port $ports {
    set order [scan_untangle [scan_serpentine $strip] $scan_untangle_window]

    # The chain must not end on a synchronizer's first stage, nor on a flop that drives a port.
    set tail [expr {[llength $order] - 1}]
    for {set k $tail} {$k >= 0} {incr k -1} {
      set inst [$block findInst [lindex $order $k 0]]
      set qn [[$inst findITerm QN] getNet]
      set bad [string match *sync_q1* [scan_plain_name [lindex $order $k 0]]]
      if {$qn ne "NULL" && [llength [$qn getBTerms]] > 0} {
        set bad 1
      }
      if {!$bad} {
        break
      }
    }
    if {$k < 0} {
      error "scan_stitch: no flop can end the chain of scan_out\[[lindex $port 0]\]"
    }
    if {$k < $tail} {
      set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
    }
    lappend chains [list [lindex $port 0] $domain $order]
  }
  incr chain_index $count
}
set chains [lsort -integer -index 0 $chains]

# STITCH
foreach chain $chains {
  lassign $chain index domain order
  set net [[scan_find_bterm $block scan_in\[$index\]] getNet]
  set position 0
  foreach flop $order {
    set inst [$block findInst [lindex $flop 0]]
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain${index}_$position]
      $qn connect $net
    }
    incr position
  }

  # scan_out is tied low in the RTL: move the port onto the last QN and sweep the tie.
  # A tie net that keeps other loads may carry the port's name (one tie cell drives
  # every constant after synthesis), and a netlist would then join it to the port.
  set bterm [scan_find_bterm $block scan_out\[$index\]]
  set tie_net [$bterm getNet]
  set port_name [$bterm getName]
  $bterm disconnect
  $bterm connect $net
  if {![scan_sweep $tie_net] && [$tie_net getName] eq $port_name} {
    $tie_net rename scan_tie_lo_$index
  }
  if {[$block findNet $port_name] eq "NULL"} {
    $net rename $port_name
  }
  if {[$block findNet $port_name] ne $net} {
    error "scan_stitch: net $port_name is not the net of port $port_name"
  }
}

# SCAN PORTS
# The floorplan packs the scan pins into two short stretches of the south edge,
# which left port nets of 150 um to the eastern chains and broke the slew limit
# after extraction in run flow5. Each chain's scan_in and scan_out pin now sits on
# the south edge below the chain's first and last flop, on the nearest M5 track
# that keeps 0.432 um from every other pin of that edge.
set die [$block getDieArea]
set pin_layer M5
set pin_gap [expr {round(0.432 * $dbu)}]
set pin_corner [expr {round(2.0 * $dbu)}]
set tracks [[$block findTrackGrid [[$block getTech] findLayer $pin_layer]] getGridX]
set taken {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} {
        lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}

proc scan_free_track {want tracks taken gap low high} {
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set home [expr {round(double($want - $first) / $step)}]
  for {set offset 0} {$offset < [llength $tracks]} {incr offset} {
    foreach index [list [expr {$home + $offset}] [expr {$home - $offset}]] {
      if {$index < 0 || $index >= [llength $tracks]} { continue }
      set x [lindex $tracks $index]
      if {$x < $low || $x > $high} { continue }
      set clear 1
      foreach other $taken {
        if {abs($other - $x) < $gap} {
          set clear 0
          break
        }
      }
      if {$clear} { return $x }
    }
  }
  error "scan_stitch: no free track on the south edge near $want (database units)"
}

foreach chain $chains {
  lassign $chain index domain order
  foreach port [list scan_in\[$index\] scan_out\[$index\]] end [list [lindex $order 0] [lindex $order end]] {
    set bterm [scan_find_bterm $block $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [scan_free_track [expr {round([lindex $end 1] * $dbu)}] $tracks $taken $pin_gap \
      [expr {[$die xMin] + $pin_corner}] [expr {[$die xMax] - $pin_corner}]]
    lappend taken $x
    place_pin -pin_name [$bterm getName] -layer $pin_layer \
      -location [list [expr {double($x) / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -pin_size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
  }
}

# REPORT
file mkdir $scan_report_dir
set report [open [file join $scan_report_dir scan_chains.txt] w]
puts $report "# generated by flow/scan_stitch.tcl from the placed database"
puts $report "# chain index domain length scan_in scan_out out_parity"
puts $report "# flop chain position instance domain parity gate x_um y_um"
puts $report "# parity 1: the flop's QN holds the complement of the bit that entered at scan_in"
puts [format "scan_stitch: %5s %-7s %6s %10s %9s" chain domain length {wire um} crossings]
puts "scan_stitch: wire is the Manhattan length from scan_in through the flops to scan_out"
set total_length 0.0
set port_wire 0.0
set port_worst none
foreach chain $chains {
  lassign $chain index domain order
  set length [llength $order]
  puts $report "chain $index $domain $length scan_in\[$index\] scan_out\[$index\] [expr {$length % 2}]"
  set position 0
  set crossings 0
  set previous ""
  foreach flop $order {
    lassign $flop name x y gate
    puts $report [format "flop %d %d %s %s %d %s %.3f %.3f" $index $position [scan_report_name $name] $domain \
      [expr {($position + 1) % 2}] $gate $x $y]
    if {$previous ne "" && $gate ne $previous} {
      incr crossings
    }
    set previous $gate
    incr position
  }
  set wire [scan_walk_length $order]
  foreach port [list scan_in\[$index\] scan_out\[$index\]] end [list [lindex $order 0] [lindex $order end]] {
    set bterm [scan_find_bterm $block $port]
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
      set box [$bterm getBBox]
      set pin [list $port [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
      set wire [expr {$wire + [scan_distance $pin $end]}]
      if {[scan_distance $pin $end] > $port_wire} {
        set port_wire [scan_distance $pin $end]
        set port_worst $port
      }
    }
  }
  set total_length [expr {$total_length + $wire}]
  puts [format "scan_stitch: %5d %-7s %6d %10.1f %9d" $index $domain $length $wire $crossings]
}
close $report
puts [format "scan_stitch: %d chains, %.0f um of scan wire in all" [llength $chains] $total_length]
puts [format "scan_stitch: longest port wire %.1f um (%s)" $port_wire $port_worst]
