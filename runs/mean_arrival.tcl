# Mean clock arrival at each clock's registers, for the integration notes' port
# budget table. One session per mode and corner:
#   ARRIVAL_MODE=func ARRIVAL_CORNER=SS ARRIVAL_SPEF=build/flow/views/spef/SS.spef \
#   make or-run SCRIPT=runs/mean_arrival.tcl
source flow/load.tcl
set corner $::env(ARRIVAL_CORNER)
# The flow unpacks SS and FF; the views target unpacks the typical corner.
foreach lib [concat $::env(STD_LIBS) $::env(CLOCK_LIBS)] {
  set lib [string map [list _$::env(LIB_CORNER)_ _${corner}_] $lib]
  if {![file exists $lib]} {
    set lib $build/views/lib/[file tail $lib]
  }
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db [expr {[info exists ::env(ARRIVAL_DB)] ? $::env(ARRIVAL_DB) : "$build/7_eco.odb"}]
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(ARRIVAL_MODE).sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach clock [get_clocks *] {
  set name [get_name $clock]
  puts [format "ARRIVAL %s %s %s %.1f" $::env(ARRIVAL_MODE) $corner $name [mean_clock_arrival $name]]
}
