source flow/load.tcl
read_lefs
read_libs
read_verilog $build/1_synth.v
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_w 0.054
set row_h 0.27

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }

# DIE SIZE
# The usable core (core less the PLL keep-out) holds the synthesized cells and
# the macros at the planned utilization, with the core 1.5 times as wide as tall.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin $::env(CORE_MARGIN)
set keepout $::env(KEEPOUT_SIZE)
set keepout_in_core [expr {($keepout - $margin) ** 2}]
set usable_area [expr {($cell_area + $macro_area) / $::env(CORE_UTIL)}]
set core_area [expr {$usable_area + $keepout_in_core}]
set core_h [snap [expr {sqrt($core_area / $::env(CORE_ASPECT))}] $row_h]
set core_w [snap [expr {$core_h * $::env(CORE_ASPECT)}] $site_w]
puts [format "FLOORPLAN planned core %.3f x %.3f um at %.0f%%" $core_w $core_h [expr {100 * $::env(CORE_UTIL)}]]

# The outline was fixed at the release 1.0 RTL freeze, and the chip floorplan holds
# it, so a later release takes that core and reports the utilization it gives.
if {$::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_w core_h
  puts [format "FLOORPLAN core fixed at %.3f x %.3f um, %.1f%% of the usable core" $core_w $core_h \
    [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h - $keepout_in_core)}]]
}
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]
set cx0 $margin
set cy0 $margin
set cx1 [expr {$margin + $core_w}]
set cy1 [expr {$margin + $core_h}]
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_w $core_h $die_w $die_h]

initialize_floorplan -die_area "0 0 $die_w $die_h" -core_area "$cx0 $cy0 $cx1 $cy1" \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PLL KEEP-OUT
# Nothing of ours may lie in the north-east corner: no rows, no cells and no
# wire or strap on any metal.
set kx0 [expr {$die_w - $keepout}]
set ky0 [expr {$die_h - $keepout}]
set keepout_box [list [dbu $kx0] [dbu $ky0] [dbu $die_w] [dbu $die_h]]
odb::dbBlockage_create $block {*}$keepout_box
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$keepout_box
}

# Rows that enter a region are split around it.
proc cut_rows_at {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set rx0 [$box xMin]
    set rx1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $rx0) / $width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $rx0 $y $orient HORIZONTAL $west_sites $width
    }
    set east_start [expr {$rx0 + int(ceil(double($x1 - $rx0) / $width)) * $width}]
    set east_sites [expr {($rx1 - $east_start) / $width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $width
    }
  }
}
cut_rows_at {*}$keepout_box

# MACRO HALOS AND CHANNELS
# Every signal pin of a fakeram sits on its one M4 edge and leaves on its own
# M3 or M5 track, so the halo on that edge is the pin count over the tracks per
# um of those layers. A pin channel shared by a facing pair carries both macros'
# signals on M3, M5 and M7 at half occupancy. It holds no rows, because any row
# left between the halos would be narrower than the 14 um that get a tap.
proc tracks_per_um {names} {
  set tracks 0.0
  foreach name $names {
    set layer [[ord::get_db_tech] findLayer $name]
    set tracks [expr {$tracks + [[ord::get_db_block] getDbUnitsPerMicron] / double([$layer getPitch])}]
  }
  return $tracks
}
proc signal_pins {master_name} {
  set count 0
  foreach term [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} { incr count }
  }
  return $count
}
set escape_tracks [tracks_per_um {M3 M5}]
set channel_tracks [tracks_per_um {M3 M5 M7}]
set halo 0.0
foreach name $::env(MACRO_NAMES) {
  set halo [expr {max($halo, [signal_pins $name] / $escape_tracks)}]
}
set halo [snap $halo $site_w]
set bank_pins [signal_pins fakeram7_128x64]
set channel [snap [expr {max(2 * $bank_pins / (0.5 * $channel_tracks), 2 * $halo)}] $site_w]
set min_row $::env(MIN_ROW_WIDTH)
puts [format "FLOORPLAN macro halo %.3f um, bank pin channel %.3f um" $halo $channel]

# MACRO PLACEMENT
proc macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {$found eq {}} {
    error "no $master_name instance matches $pattern"
  }
  return [lsort -dictionary $found]
}
proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
# The SRAM pins are 24 nm tall M4 stubs on a 48 nm pitch. A macro whose pins fall
# between two M4 tracks cannot be reached by the detailed router (DRT-0255), so each
# macro moves up to the next position that puts its pins on the tracks, or down
# where it stands at the top of the core.
# Stacked macros stand one row apart. Abutted, as in run flow3, the router left
# M4 spacing markers between the pin nearest the shared edge and the neighbour's
# obstruction (four of them, at the realignment banks and the reversal column).
set stack_gap $row_h

proc place_at {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] track_origin track_count track_step
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set shift [expr {($track_origin - $centre) % $track_step}]
  if {[[$inst getBBox] yMax] + $shift > [[$block getCoreArea] yMax]} {
    set shift [expr {$shift - $track_step}]
  }
  if {$shift != 0} {
    lassign [$inst getLocation] location_x location_y
    $inst setPlacementStatus PLACED
    $inst setLocation $location_x [expr {$location_y + $shift}]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "FLOORPLAN %-32s %-6s %8.3f %8.3f %8.3f %8.3f" $name $orient \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  return [um [$box yMax]]
}

# Realignment banks stand upright at the west edge, pins east toward the
# TA detector, leaving the north-west corner to the sample pins and registers.
lassign [size_of fakeram7_256x34] ra_w ra_h
set y $cy0
foreach name [macros fakeram7_256x34 u_realign.*] {
  set y [expr {[place_at $name $cx0 $y MY] + $stack_gap}]
}
set y [expr {$y - $stack_gap}]
set ra_top $y
set west_edge [expr {$cx0 + $ra_w + $halo + $min_row}]

# Survivor banks in facing pairs along the north edge (normal detector) and
# the south edge (TA detector), at the same x so the two halves mirror. The row
# is centred between the west strip and a tap-wide gap for the rclk entry at
# the keep-out.
lassign [size_of fakeram7_128x64] bank_w bank_h
set row_w [expr {4 * $bank_w + 2 * $channel}]
set east_edge [expr {$kx0 - $min_row - $halo}]
if {$east_edge - $west_edge < $row_w} {
  error [format "bank row of %.2f um does not fit between %.2f and %.2f" $row_w $west_edge $east_edge]
}
set bank_x0 [snap [expr {($west_edge + $east_edge - $row_w) / 2}] $site_w]
set bank_x {}
set x $bank_x0
foreach pair {0 1} {
  lappend bank_x $x [expr {$x + $bank_w + $channel}]
  set x [expr {$x + 2 * $bank_w + $channel}]
}
set north_y [expr {$cy1 - $bank_h}]
set north_bottom $north_y
foreach name [macros fakeram7_128x64 u_vd_normal.*] x $bank_x orient {MY R0 MY R0} {
  set top [place_at $name $x $north_y $orient]
  set north_bottom [expr {min($north_bottom, $top - $bank_h)}]
}
set south_top $cy0
foreach name [macros fakeram7_128x64 u_vd_ta.*] x $bank_x orient {R180 MX R180 MX} {
  set south_top [expr {max($south_top, [place_at $name $x $cy0 $orient])}]
}
foreach pair {0 2} {
  set x0 [expr {[lindex $bank_x $pair] + $bank_w}]
  set x1 [lindex $bank_x [expr {$pair + 1}]]
  cut_rows_at [dbu $x0] [dbu [expr {$north_bottom - $row_h}]] [dbu $x1] [dbu $cy1]
  cut_rows_at [dbu $x0] [dbu $cy0] [dbu $x1] [dbu [expr {$south_top + $row_h}]]
}
set bank_x1 [expr {$bank_x0 + $row_w}]

# Reversal buffers in one column on the middle line, east of the
# traceback, the normal detector's above the TA detector's, pins west.
lassign [size_of fakeram7_64x28] rev_w rev_h
set core_mid [expr {($cy0 + $cy1) / 2}]
set rev_x [snap [expr {$bank_x1 + $halo + $min_row}] $site_w]
set y [expr {$core_mid - 2 * $rev_h}]
set y [expr {$cy0 + round(($y - $cy0) / $row_h) * $row_h}]
foreach name [concat [macros fakeram7_64x28 u_vd_ta.*] [macros fakeram7_64x28 u_vd_normal.*]] {
  set y [expr {[place_at $name $rev_x $y R0] + $stack_gap}]
}

# Output FIFO near the east edge south of the keep-out, pins east toward the
# cclk logic and the byte pins, below the reversal column.
lassign [size_of fakeregfile_32x46] fifo_w fifo_h
set fifo_x [snap [expr {$cx1 - $min_row - 2 * $halo - $fifo_w}] $site_w]
set fifo_y [expr {$core_mid - 2 * $rev_h - 2 * $halo - $fifo_h}]
set fifo_y [expr {$cy0 + round(($fifo_y - $cy0) / $row_h) * $row_h}]
place_at [macros fakeregfile_32x46 u_out_fifo.*] $fifo_x $fifo_y MY

# ROWS AND TAPS
# Rows are cut around every macro by the halo. A row narrower than 14 um that
# remains beside a macro is a floorplan fault and stops the flow.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) -halo_width_x $halo -halo_width_y $row_h
set narrow 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $min_row} {
    puts [format "FLOORPLAN narrow row %s at %.3f %.3f, %.3f um" [$row getName] \
      [um [$box xMin]] [um [$box yMin]] [um [$box dx]]]
    incr narrow
  }
}
if {$narrow > 0} {
  error "$narrow rows are narrower than $min_row um"
}

# PINS
# Pins are grouped by interface on the edges that face their logic, each group
# in bus order. Clock and reset of rclk enter at the keep-out's west side.
proc bus {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}
proc pin_group {region names} {
  foreach name $names {
    if {[get_ports -quiet $name] eq {}} {
      error "no port $name"
    }
  }
  set_io_pin_constraint -region $region -pin_names $names -group -order
}

set rs_pins [concat [bus rs_sample0 8] [bus rs_sample1 8] rs_valid rs_sync]
set rs_y0 [expr {$ra_top + $halo}]
pin_group "left:$rs_y0-$cy1" $rs_pins

set rclk_x1 [expr {$kx0 - 1.0}]
set rclk_x0 [expr {$rclk_x1 - 4.0}]
pin_group "top:$rclk_x0-$rclk_x1" {rclk rrst_n}

set cb_pins [concat cclk crst_n cb_ready cb_valid [bus cb_data 8] cb_ta cb_first cb_last]
set cb_y0 [expr {$fifo_y - 4.0}]
set cb_y1 [expr {min($fifo_y + $fifo_h + 16.0, $ky0 - 2.0)}]
pin_group "right:$cb_y0-$cb_y1" $cb_pins

set reg_pins [concat regclk regrst_n reg_req reg_we [bus reg_addr 12] [bus reg_wdata 32] \
  reg_ack [bus reg_rdata 32]]
set reg_x0 [expr {$bank_x1 + $halo}]
pin_group "bottom:$reg_x0-$cx1" $reg_pins

# The controllers' test inputs enter through the mouth of the eastern TA bank
# channel, straight below the rclk controller, so the sclk trunk is short.
set control_x0 [expr {[lindex $bank_x 2] + $bank_w + 1.0}]
set control_x1 [expr {[lindex $bank_x 3] - 1.0}]
pin_group "bottom:$control_x0-$control_x1" {sclk scan_en test_mode test_rclk_pulses test_cclk_pulses}

set test_x0 [expr {$cx0 + $ra_w + $halo}]
set test_x1 [expr {[lindex $bank_x 2] + $bank_w - 1.0}]
set test_step [expr {($test_x1 - $test_x0) / 2.0}]
foreach group [list [bus scan_in 32] [bus scan_out 32]] index {0 1} {
  set x0 [expr {$test_x0 + $index * $test_step}]
  pin_group "bottom:$x0-[expr {$x0 + $test_step - 1.0}]" $group
}

place_pins -hor_layers $::env(PIN_LAYERS_H) -ver_layers $::env(PIN_LAYERS_V) -min_distance 0.4 \
  -corner_avoidance 2.0

# UTILIZATION
set whole_core [expr {$core_w * $core_h}]
set usable_core [expr {$whole_core - $keepout_in_core}]
puts [format "FLOORPLAN utilization %.1f%% of the usable core (%.1f um2), %.1f%% of the whole core (%.1f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $usable_core}] $usable_core \
  [expr {100 * ($cell_area + $macro_area) / $whole_core}] $whole_core]

write_db $build/2_floorplan.odb
