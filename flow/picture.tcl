read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# UNIT BY NAME
# Fill, decap and tap cells are left out, so the picture shows only the logic.
set units {u_vd_normal u_vd_ta u_ta_detect u_realign u_input u_events u_select u_out_fifo u_regs \
  u_occ_rclk u_occ_cclk}
set cells {}
foreach inst [$block getInsts] {
  set unit -
  regexp {^(u_[a-z_]+?)\.} [$inst getName] -> unit
  set unit_of($inst) [expr {$unit in $units ? $unit : "-"}]
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} { lappend cells $inst }
}

# UNIT BY VOTE
# Synthesis names most gates without their unit, and the tree, repair and hold
# buffers have none, so each cell takes the unit most of its neighbours have.
# The vote repeats until no cell changes, because hold buffers come in chains.
set passes 0
while {1} {
  foreach inst $cells {
    if {$unit_of($inst) ne "-" || [[$inst getMaster] isBlock]} { continue }
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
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
    if {$best ne "-"} { set next($inst) $best }
  }
  if {![array exists next]} { break }
  foreach {inst unit} [array get next] { set unit_of($inst) $unit }
  array unset next
  incr passes
}
# CELLS OF AN ECO
# Cells that an ECO's record lists as added, or as spares that it used, are drawn in
# a colour of their own.
if {[info exists ::env(PICTURE_ADDED)]} {
  foreach changes $::env(PICTURE_ADDED) {
    set channel [open $changes]
    foreach line [split [read $channel] \n] {
      # Names keep their escaped brackets, so the line is split as text, not as a list.
      if {![regexp {^(?:added|spare \S+) (\S+) } $line -> name]} { continue }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "picture: no cell $name of $changes" }
      set unit_of($inst) eco
    }
    close $channel
  }
}

set no_unit 0
foreach inst $cells {
  if {$unit_of($inst) eq "-"} { incr no_unit }
}
puts "picture: [llength $cells] logic cells, $no_unit without a unit after $passes passes"

# CELL LIST
# Macros carry their instance path without the wrapper's own u_ram, as their label.
set fh [open $::env(PICTURE_CELLS) w]
set die [$block getDieArea]
puts $fh "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set keepout [[lindex [$block getBlockages] 0] getBBox]
puts $fh "keepout - [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]"
foreach inst $cells {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    puts $fh "macro [regsub {\.u_ram$} [$inst getName] {}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } else {
    puts $fh "cell $unit_of($inst) [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $fh
