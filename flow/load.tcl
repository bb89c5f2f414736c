set build $::env(BUILD_DIR)
set top $::env(DESIGN_TOP)
set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# LIBRARIES
proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(STD_LEFS) $::env(CLOCK_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc read_libs {} {
  foreach lib [concat $::env(STD_LIBS) $::env(CLOCK_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Stages after the tree time the slow and the fast corner together, so hold is
# repaired at both. The SRAMs have one view, read at each corner.
proc read_corner_libs {} {
  define_corners slow fast
  foreach lib [concat $::env(STD_LIBS) $::env(CLOCK_LIBS)] {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map [list _$::env(LIB_CORNER)_ _$::env(FAST_CORNER)_] $lib]
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

# WIRE MODEL
# The platform averages clock wires at 51 ohm/um. The tree is routed on M5
# (19 ohm/um), so its estimate is taken from that layer.
proc set_flow_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc set_dont_use_cells {} {
  set cells {}
  foreach pattern [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_$::env(CLOCK_VT)] {
    set cells [concat $cells [get_lib_cells -quiet */$pattern]]
  }
  set_dont_use $cells
}

# For setup repair only: the SETUP_VT flavours join the choice, the dont-use
# patterns still hold. set_dont_use_cells puts them back.
proc allow_setup_vt {} {
  set cells {}
  foreach vt $::env(SETUP_VT) {
    set cells [concat $cells [get_lib_cells -quiet */*_ASAP7_75t_$vt]]
  }
  unset_dont_use $cells
  set cells {}
  foreach pattern $::env(DONT_USE_CELLS) {
    set cells [concat $cells [get_lib_cells -quiet */$pattern]]
  }
  set_dont_use $cells
}

proc load_db {odb} {
  read_libs
  read_db $odb
  set_flow_rc
  set_dont_use_cells
}

proc load_db_corners {odb} {
  read_corner_libs
  read_db $odb
  set_flow_rc
  set_dont_use_cells
}

proc read_flow_sdc {} {
  read_sdc $::env(FLOW_SDC)
}

# Worst setup and hold slack at each corner, with the endpoint.
proc report_corner_slack {} {
  foreach corner {slow fast} {
    foreach delay {max min} {
      puts "SLACK $corner $delay"
      report_checks -corner $corner -path_delay $delay -group_path_count 1 -format end -digits 1
    }
  }
}
