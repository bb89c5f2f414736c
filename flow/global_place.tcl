source flow/load.tcl
load_db $build/2_pdn.odb
set block [ord::get_db_block]

# A scan script that the flow expects must be there: without it the
# layout would go on without chains and pass every later stage.
proc source_scan_script {name} {
  set path flow/$name
  if {[file exists $path]} {
    set ::env(SCAN_REPORT_DIR) $::build
    source $path
  } elseif {$::env(SCAN_REQUIRED)} {
    error "$path is missing"
  } else {
    puts "GLOBAL_PLACE $path not present, stage runs without it"
  }
}

# SCAN SWAP
# The swap replaces flops, so the SDC is read after it: exceptions on the old
# flops' pins would otherwise be lost.
source_scan_script scan_swap.tcl
read_flow_sdc

# DENSITY
# The target density is the padded cell share of the free rows plus a fixed
# part of the space left, kept for repair buffers, the clock tree and hold
# buffers.
set dbu [$block getDbUnitsPerMicron]
set pad [expr {$::env(PLACE_PAD) * 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  if {[$inst isFixed]} {
    set fixed_area [expr {$fixed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth] + $pad) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set free_area [expr {$row_area - $fixed_area}]
set cell_share [expr {$cell_area / $free_area}]
set density [expr {min(0.95, $cell_share + $::env(PLACE_DENSITY_ADDON) * (1.0 - $cell_share))}]
puts [format "GLOBAL_PLACE padded cells %.1f um2 in %.1f um2 of free rows (%.1f%%), target density %.3f" \
  $cell_area $free_area [expr {100 * $cell_share}] $density]

# GLOBAL PLACEMENT
# Synthesis buffers go, as the placer's timing repair rebuilds the trees.
# Its repairs are kept virtual: kept ones cost more than ten minutes here, and
# repair_design after placement does the same work once.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
remove_buffers
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# SCAN STITCH
source_scan_script scan_stitch.tcl

# SPARES
# Added after the stitch, so that the spare flops stay outside the chains.
source flow/spares.tcl
place_spares

write_db $build/3_gpl.odb
