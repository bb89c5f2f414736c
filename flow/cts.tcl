source flow/load.tcl
load_db $build/3_place.odb
read_flow_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set clock_vt $::env(CLOCK_VT)

# CLOCK PATH CELLS
# Clock gates and the controllers' gate, OR and mux cells take the clock
# flavour in the same size. They sit in series with every sink, and the
# insertion budget has no room for their RVT delay.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set clock_cell [expr {[string match ICG* $master] || [regexp {^u_occ_\w+\.u_(mux\.u_ao|test_or)$} $name] \
    || $name eq "u_regclk_mux.u_ao"}]
  if {!$clock_cell || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} { continue }
  $inst swapMaster [$db findMaster ${stem}$clock_vt]
  incr swapped
}
puts "CTS $swapped clock path cells moved to the $clock_vt flavour"
unset_dont_use [get_lib_cells [concat $::env(CTS_BUFFERS) ICG*_ASAP7_75t_$clock_vt]]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off before the tree is
# built and put on leaf drivers of the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} { continue }
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend sram_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "CTS [llength $sram_clocks] SRAM clock pins taken off for the tree build"

# TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the tree below net that clock flops directly.
proc tree_leaves {net} {
  set leaves {}
  set has_flop 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match sram_clock* [$inst getName]]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        set leaves [concat $leaves [tree_leaves $out]]
      }
    } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      set has_flop 1
    }
  }
  if {$has_flop} {
    lappend leaves $net
  }
  return $leaves
}

# SRAM LEAF DRIVERS
# Each SRAM clock pin gets a driver of its own, a copy of the nearest leaf
# buffer fed from the same parent net, so it sits at the level of the flops
# around it and its 25 fF pin loads no flop's leaf.
set index 0
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  set net [$block findNet $net_name]
  set sram [$iterm getInst]
  lassign [centre [$sram getBBox]] px py
  set best NULL
  set best_distance -1
  foreach leaf [tree_leaves $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} { continue }
    lassign [centre [[$driver getInst] getBBox]] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set pin_name "[$sram getName]/[[$iterm getMTerm] getName]"
  if {$best eq "NULL"} {
    $iterm connect $net
    puts "CTS $pin_name stays on $net_name, which has no tree"
    continue
  }
  # The SRAM driver is a sibling of the nearest leaf buffer. Hung one level
  # higher, as in run flow3, the SRAM clock pins came 27 ps before the mean flop
  # in rclk and cclk (extracted, SS), and the earliest cclk pin set that clock's
  # skew at 86 ps.
  set leaf_buffer [$best getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
  set leaf_net [odb::dbNet_create $block sram_clock_$index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  set pin_box [$iterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "CTS $pin_name on sram_clock_buffer_$index beside [$leaf_buffer getName]"
  incr index
}

# DELAY CHAINS BELOW THE CONTROLLERS
# The builder balances the register branch against the gated branches on its
# own estimate, before the SRAM pins are added and the cells legalized. The
# delay chains it puts below a controller's output then only add insertion,
# which has no margin in the test modes, so they are taken out and the skew is
# judged afterwards. Chains on a raw clock port, which line up the controller's
# own flops with its domain, stay.
proc chain_source {net} {
  while {[string match delaynet* [$net getName]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return $net
}
set chains {}
set dangling {}
foreach inst [$block getInsts] {
  if {![string match delaybuf* [$inst getName]]} { continue }
  set output [[$inst getFirstOutput] getNet]
  if {[llength [$output getITerms]] < 2} {
    lappend dangling $inst
    continue
  }
  set source [chain_source [[$inst findITerm A] getNet]]
  if {[llength [$source getBTerms]] == 0} {
    lappend chains [$inst getName]
  }
}
foreach inst $dangling {
  odb::dbInst_destroy $inst
}
if {$chains ne {}} {
  remove_buffers {*}$chains
}
puts "CTS [llength $chains] delay buffers below the controllers taken out"

# CLOCK ENTRY
# The root buffer of each clock port moves to its pin, so the port drives a
# short stub and the buffer drives the long run to the controller.
foreach port {rclk cclk regclk sclk} {
  set bterm [$block findBTerm $port]
  set roots {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match clkbuf* [[$iterm getInst] getName]]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1} { continue }
  set root [lindex $roots 0]
  lassign [centre [$bterm getBBox]] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
  $root setLocation $x $y
  puts "CTS [$root getName] moved to the $port pin"
}

# RCLK TRUNK RULE
# The raw rclk nets, from the pin over the root buffer to the controller, are the
# longest clock wires in the block. Double spacing keeps neighbours off them. They
# keep the minimum width: at double width, run flow3 broke M4.W.3 (no M4 width of
# an even multiple of the minimum) in six places and left three M5 rect-only
# markers where the trunk meets its pin.
set tech [$db getTech]
set widths {}
set spacings {}
foreach layer_name [split [string map {M {}} $::env(CLOCK_LAYERS)] -] {
  lappend layer_numbers $layer_name
}
for {set number [lindex $layer_numbers 0]} {$number <= [lindex $layer_numbers 1]} {incr number} {
  set layer [$tech findLayer M$number]
  set dbu [$tech getDbUnitsPerMicron]
  lappend widths M$number [expr {1.0 * [$layer getWidth] / $dbu}]
  lappend spacings M$number [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk {}
set pending [list [[$block findBTerm rclk] getNet]]
while {$pending ne {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend trunk [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [string match u_occ_* [$inst getName]]} { continue }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}
foreach net_name $trunk {
  assign_ndr -ndr clock_trunk -net $net_name
}
puts "CTS clock_trunk rule on [llength $trunk] rclk nets: $trunk"

# LEGALIZE
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CONTROLLER FLOPS
# The builder lines up each controller's own flops with its domain by a delay
# chain on the raw clock, on its own estimate before the SRAM drivers are added
# and the chains below the controllers come out. In run flow5 that left the cclk
# controller's flops 65 ps after the domain's mean (extracted, SS), and they set
# cclk's skew at 73.8 ps.
# The own flops take the raw clock in every mode, while in capture the domain takes
# its pulses through the pulse gate, about 60 ps later than in func on cclk. Lined up
# with the func mean, as in run flow6, the flops set cclk's capture skew at 69.6 ps.
# The target is therefore midway between the domain's func and capture means. Chain
# buffers come out, nearest the flops first, while the flops stay later than the
# target by more than half a buffer.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc domain_pins {clock own_names} {
  set domain {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lsearch -exact $own_names [get_full_name $pin]] < 0} { lappend domain $pin }
  }
  return $domain
}

# Both modes hold scan_en and sclk at 0, as sclk reaches the same flops, and func
# holds test_mode at 0. Capture holds it at 1 and lets the fast clock through the
# pulse gate, which the flow SDC stops there.
proc set_mode {mode} {
  unset_case_analysis [get_ports {test_mode scan_en sclk}]
  foreach controller {u_occ_rclk u_occ_cclk} clock {rclk cclk} {
    set gate [get_pins $controller.u_pulse_gate.u_icg/GCLK]
    if {$mode eq "capture"} {
      set_sense -type clock -positive -clocks [get_clocks $clock] $gate
    } else {
      set_sense -type clock -stop_propagation -clocks [get_clocks $clock] $gate
    }
  }
  set_case_analysis 0 [get_ports {scan_en sclk}]
  set_case_analysis [expr {$mode eq "capture"}] [get_ports test_mode]
}

foreach controller {u_occ_rclk u_occ_cclk} clock {rclk cclk} {
  set own {}
  set net NULL
  foreach inst [$block getInsts] {
    if {![string match $controller.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} { continue }
    if {![string match DFF* [[$inst getMaster] getName]]} { continue }
    lappend own [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
    set net [[$inst findITerm CLK] getNet]
  }
  set own_names [lmap pin $own {get_full_name $pin}]

  # Domain means in both modes
  set_mode capture
  set capture_domain [domain_pins $clock $own_names]
  if {$capture_domain eq {}} {
    error "CTS no flops of the $clock domain found in capture"
  }
  set capture_mean [mean_arrival $capture_domain]
  set_mode func
  set domain [domain_pins $clock $own_names]
  if {$own eq {} || $domain eq {}} {
    error "CTS no flops of $controller or of its domain found"
  }
  set func_mean [mean_arrival $domain]
  set capture_delay [expr {$capture_mean - $func_mean}]
  puts [format "CTS %s domain: %d sinks in func, %d in capture, capture mean %.1f ps after func" \
    $clock [llength $domain] [llength $capture_domain] $capture_delay]

  # Delay buffers from the flops back to the port
  set chain {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { break }
    if {[string match delaybuf* [$driver getName]]} { lappend chain [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }

  # The capture delay lies in the controller's output cell, above the chain, so it
  # is read once and the chain is judged on func arrivals.
  set removed 0
  while {$chain ne {}} {
    set buffer [lindex $chain 0]
    set step [expr {[get_property [get_pins $buffer/Y] arrival_max_rise] \
                    - [get_property [get_pins $buffer/A] arrival_max_rise]}]
    set excess [expr {[mean_arrival $own] - [mean_arrival $domain] - 0.5 * $capture_delay}]
    if {$excess <= 0.5 * $step} { break }
    remove_buffers $buffer
    set chain [lrange $chain 1 end]
    incr removed
    estimate_parasitics -placement
  }
  set offset [expr {[mean_arrival $own] - [mean_arrival $domain]}]
  puts [format "CTS %s: %d delay buffers taken off its own flops' chain, %d left, flops %.1f ps after the domain's func mean and %.1f ps before its capture mean" \
    $controller $removed [llength $chain] $offset [expr {$capture_delay - $offset}]]
}
unset_case_analysis [get_ports {test_mode scan_en sclk}]

report_clock_latency
source flow/spares.tcl
check_spares cts
write_db $build/4_cts.odb
