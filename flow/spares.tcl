# SPARE CELLS
proc spare_list_path {} {
  return $::build/spares.txt
}

# Clusters on a grid over the rows, each in one row at a grid point, before detailed
# placement legalizes them with everything else. Every input is tied low, and the
# spare flop stands outside the chains with its clock tied, so chain lengths and the
# rclk balance stay as they are. An ECO that uses a spare clears dont_touch on it and
# its tie net first, and hangs a flop's clock on the nearest leaf of its domain.
proc place_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set prefix $::env(SPARE_PREFIX)
  set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
  set tie_master [$db findMaster $::env(SPARE_TIE)]
  if {$tie_master eq "NULL"} {
    error "SPARES no master $::env(SPARE_TIE)"
  }
  set masters {}
  set width [$tie_master getWidth]
  foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "SPARES no master $name"
    }
    lappend masters $master
    set width [expr {$width + [$master getWidth]}]
  }

  set core [$block getCoreArea]
  set columns [expr {[$core dx] / $pitch}]
  set rows_count [expr {[$core dy] / $pitch}]
  set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
  set y_start [expr {[$core yMin] + ([$core dy] - ($rows_count - 1) * $pitch) / 2}]

  # Nearest row position for each grid point. A point more than half a pitch from
  # any row (keep-out, macros) gets no cluster.
  set sites {}
  for {set row_index 0} {$row_index < $rows_count} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
      set gx [expr {$x_start + $column * $pitch}]
      set gy [expr {$y_start + $row_index * $pitch}]
      set best {}
      set best_distance -1
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < $width} { continue }
        set x [expr {min(max($gx - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set y [$box yMin]
        set distance [expr {abs($x + $width / 2 - $gx) + abs($y + [$box dy] / 2 - $gy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
      if {$best_distance < 0 || $best_distance > $pitch / 2} { continue }
      lassign $best x y
      set crowded 0
      foreach site $sites {
        if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) < $pitch / 2} { set crowded 1 }
      }
      if {!$crowded} { lappend sites $best }
    }
  }

  set list [open [spare_list_path] w]
  puts $list "# name master cluster x_um y_um"
  set held {}
  set cluster 0
  set count 0
  foreach site $sites {
    lassign $site x y
    set tie [odb::dbInst_create $block $tie_master ${prefix}_${cluster}_tie]
    set low [odb::dbNet_create $block ${prefix}_${cluster}_low]
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
        $iterm connect $low
      }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    puts $list [format "%s %s %d %.3f %.3f" [$tie getName] [$tie_master getName] $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr count
    set x [expr {$x + [$tie_master getWidth]}]
    lappend held $tie
    set index 0
    foreach master $masters {
      set inst [odb::dbInst_create $block $master ${prefix}_${cluster}_$index]
      foreach iterm [$inst getITerms] {
        set term [$iterm getMTerm]
        if {[$term getSigType] ni {POWER GROUND} && [$term getIoType] eq "INPUT"} {
          $iterm connect $low
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      # A dont_touch flop stops the tree builder (ODB-0370), so the flop stays free
      if {![$master isSequential]} {
        lappend held $inst
      }
      puts $list [format "%s %s %d %.3f %.3f" [$inst getName] [$master getName] $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set x [expr {$x + [$master getWidth]}]
      incr index
      incr count
    }
    lappend held $low
    incr cluster
  }
  close $list

  # Gates, ties and tie nets are dont_touch, so no repair, buffer removal or sizing
  # takes them. It goes on after every connection, supplies too, which it refuses.
  global_connect
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts [format "SPARES %d cells in %d clusters of %d on a %.1f um grid, listed in %s" \
    $count $cluster [expr {[llength $masters] + 1}] $::env(SPARE_PITCH) [spare_list_path]]
}

# Every listed spare must still exist with its master, placed, with every input
# tied or, once an ECO has used it, driven. The stage fails otherwise.
proc check_spares {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set faults {}
  set listed 0
  set present 0
  set tied 0
  set moved 0.0
  set clusters {}
  set list [open [spare_list_path]]
  foreach line [split [read $list] \n] {
    if {$line eq "" || [string match #* $line]} { continue }
    lassign $line name master_name cluster x y
    incr listed
    dict set clusters $cluster 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    incr present
    if {[[$inst getMaster] getName] ne $master_name} {
      lappend faults "$name is now [[$inst getMaster] getName]"
    }
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    lassign [$inst getLocation] ix iy
    set moved [expr {max($moved, abs($ix / double($dbu) - $x) + abs($iy / double($dbu) - $y))}]
    set all_tied 1
    foreach iterm [$inst getITerms] {
      set term [$iterm getMTerm]
      if {[$term getSigType] in {POWER GROUND} || [$term getIoType] ne "INPUT"} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "$name/[$term getName] is open"
        set all_tied 0
      } elseif {![string match $::env(SPARE_PREFIX)_*_low [$net getName]]} {
        set all_tied 0
      }
    }
    incr tied $all_tied
  }
  close $list
  puts [format "SPARES %s: %d of %d listed cells in place in %d clusters, %d still tied, moved at most %.2f um" \
    $stage $present $listed [dict size $clusters] $tied $moved]
  if {$listed == 0} {
    lappend faults "[spare_list_path] lists no spare"
  }
  if {$faults ne {}} {
    foreach fault [lrange $faults 0 19] {
      puts "SPARES $stage FAIL $fault"
    }
    error "SPARES $stage: [llength $faults] faults"
  }
}

# Distance from the cells of each unit to the nearest cluster centre
proc report_spare_reach {units} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sums {}
  foreach inst [$block getInsts] {
    if {![regexp "^$::env(SPARE_PREFIX)_(\\d+)_" [$inst getName] -> cluster]} { continue }
    set box [$inst getBBox]
    dict lappend sums $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set centres {}
  dict for {cluster points} $sums {
    set sx 0.0
    set sy 0.0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
  foreach unit $units {
    set farthest 0.0
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {![string match $unit.* [$inst getName]]} { continue }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set nearest -1
      foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
      }
      set farthest [expr {max($farthest, $nearest)}]
      set total [expr {$total + $nearest}]
      incr count
    }
    if {$count > 0} {
      puts [format "SPARES %-12s %6d cells, nearest cluster %.1f um on average, %.1f um at most" \
        $unit $count [expr {$total / $count}] $farthest]
    }
  }
}
