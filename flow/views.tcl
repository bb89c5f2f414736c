source flow/load.tcl
source flow/views_sdc.tcl
source flow/views_arcs.tcl
set odb $::env(VIEWS_DB)
set out $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
file mkdir $out

# Parasitics of a corner: the extracted SPEF, or the placement estimate when
# VIEWS_SPEF is empty (trials on an unrouted database only).
proc read_parasitics {} {
  set spef $::env(VIEWS_SPEF)
  if {$spef eq ""} {
    estimate_parasitics -placement
    return placement
  }
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  return $spef
}

# ABSTRACT, NETLISTS, PARASITICS
if {$step eq "layout"} {
  read_db $odb
  set block [ord::get_db_block]

  write_abstract_lef -bloat_occupied_layers $out/$top.lef

  # Taps, fillers and decaps have no signal pin, so the logical netlist leaves
  # them out; the power-aware one keeps every instance for LVS and power.
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $physical [$master getName]] >= 0} { continue }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $out/$top.v
  write_verilog -include_pwr_gnd $out/${top}_pg.v

  # ASAP7 ships one set of extraction rules, so the slow, typical and fast
  # RC corners share one extraction.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$::env(VIEWS_EXTRACT)} {
    if {$routed == 0} {
      error "VIEWS $odb has no routed net to extract"
    }
    file mkdir $out/spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
    foreach corner $::env(VIEWS_CORNERS) {
      write_spef $out/spef/$corner.spef
    }
  }
  puts "VIEWS layout: [llength $physical] physical-only masters left out of $top.v, $routed routed nets, extraction $::env(VIEWS_EXTRACT)"
}

# TIMING MODEL PER CORNER
# One corner per session: with several corners loaded, the fast model takes
# the slow clock-to-output. write_timing_model gives the pins, the arcs and the
# load tables of the outputs, but it times without the derates and takes every
# clock-to-output from the latest path. Its file is therefore only the frame.
# The outputs' load tables of a late and an early frame are timed flat here,
# and scripts/model_bounds.py fills each frame with the port arcs timed here,
# derates included, into the late and the early model.
if {$step eq "model"} {
  set corner $::env(VIEWS_CORNER)
  load_db $odb
  set parasitics [read_parasitics]

  read_model_sdc $::env(VIEWS_MODEL_SDC) $::env(VIEWS_CLOCK_PORTS)
  set_propagated_clock [all_clocks]

  file mkdir $out/model
  write_timing_model -library_name ${top}_$corner -cell_name $top $out/model/${top}_$corner.lib
  set arcs [write_port_arcs $out/model/ports_$corner.tsv flat]
  set tables [write_load_frames $out/model/${top}_$corner.lib $out/model/ports_$corner.tsv \
    $out/model/${top}_${corner}_late.lib $out/model/${top}_${corner}_early.lib]
  puts "VIEWS model $corner: $out/model/${top}_$corner.lib, $arcs port arcs, $tables output tables timed flat\
    at each load point, parasitics $parasitics"
}

# MODE CONSTRAINTS
# Each mode SDC is written out flat, with the port budgets resolved against this
# layout's clock arrival, so that it reads without the project's helper files.
if {$step eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  load_db $odb
  set parasitics [read_parasitics]
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  file mkdir $out/sdc
  write_sdc -no_timestamp $out/sdc/$mode.sdc
  puts "VIEWS sdc $mode: $out/sdc/$mode.sdc, parasitics $parasitics"
}
