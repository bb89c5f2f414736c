source flow/load.tcl
load_db $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over the core and the macros, M7
# straps, and an M8/M9 mesh that carries power only. The cut pitches keep the
# V6 and V8 arrays at the spacing the rule deck wants. M8 and M9 carry no signal,
# so their pitch costs no routing: at 10.8 um in place of 21.6 the worst static
# drop of the flow3 layout fell from 2.0% to 1.3% (with the narrow macros' grid
# below; OpenROAD's analyze_power_grid on VDD, runs/flow_pdn.rst). Sign-off still
# read 2.16% at the reversal column on that grid (run signoff-flow4), and the
# routed flow4 layout used 932 um of M7 for signals, so M7 has straps every
# 5.4 um too (0.92% in the same trial).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supplies are M4 stripes, picked up by the M5 straps that cross them.
# The narrow macros (the 6 um register file and the 6 um tall 64x28 arrays) meet
# only one or two core straps of each net, and in run flow3 they had the worst
# static drop of the block (3.97% at the register file, 2.2 to 2.8% at the four
# 64x28 arrays, against 1.6% for any cell). Their grid has M5 straps of its own
# at a fifth of the core pitch, each tied to the M6 straps above.
define_pdn_grid -name narrow_macro -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -cells {fakeregfile_32x46 fakeram7_64x28} -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid narrow_macro -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid narrow_macro -layers {M4 M5}
add_pdn_connect -grid narrow_macro -layers {M5 M6}
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# No strap may enter the PLL keep-out.
set block [ord::get_db_block]
set keepout [lindex [$block getObstructions] 0]
set box [$keepout getBBox]
set inside 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape xMax] > [$box xMin] && [$shape yMax] > [$box yMin]} {
        incr inside
      }
    }
  }
}
if {$inside > 0} {
  error "$inside supply shapes lie in the PLL keep-out"
}

write_db $build/2_pdn.odb
