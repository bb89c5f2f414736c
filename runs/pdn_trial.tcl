# Grid trial on a routed layout (make or-run SCRIPT=runs/pdn_trial.tcl, with
# TRIAL_ODB, TRIAL_SDC, TRIAL_GRID and TRIAL_OUT set). The signal wires and fill are
# removed, the grid is built again from TRIAL_GRID (the CORE GRID and MACRO GRIDS
# sections of flow/pdn.tcl, up to pdngen), and OpenROAD's static analysis runs on
# VDD. Cell powers come from a flat activity of 0.2; the SRAMs take the
# specification's powers. With TRIAL_GRID empty the layout's own grid is analysed.
source flow/load.tcl
read_libs
read_db $::env(TRIAL_ODB)
read_sdc $::env(TRIAL_SDC)
set_flow_rc
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0
set_power_activity -global -activity 0.2
set block [ord::get_db_block]
set macro_watts {fakeram7_128x64 0.0015 fakeram7_256x34 0.0012 fakeram7_64x28 0.0005 fakeregfile_32x46 0.0008}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $macro_watts $master]
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
if {$::env(TRIAL_GRID) ne ""} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  remove_fillers
  pdngen -ripup
  set_voltage_domain -name CORE -power VDD -ground VSS
  source $::env(TRIAL_GRID)
}
analyze_power_grid -net VDD -voltage_file $::env(TRIAL_OUT)
