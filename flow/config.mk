# DESIGN
export DESIGN_TOP      ?= lakina_rcd
export FLOW_THREADS    := 6
export PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
export FLOW_LIB_DIR    := build/flow/lib

# LIBRARIES
# The first flavour gives the flops, ties and clock buffers.
export VT_FLAVOURS     := L R
export LIB_CORNER      := SS
export FAST_CORNER     := FF
LIB_GROUPS             := AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 \
                          SIMPLE_%_SS_nldm_211120 SEQ_%_SS_nldm_220123
VT_NAME_L              := LVT
VT_NAME_R              := RVT
VT_NAME_SL             := SLVT
STD_LIBS               := $(foreach vt,$(VT_FLAVOURS),$(foreach g,$(LIB_GROUPS),\
                            $(FLOW_LIB_DIR)/asap7sc7p5t_$(subst %,$(VT_NAME_$(vt)),$(g)).lib))
export STD_LIBS
export DFF_LIB         := $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(VT_NAME_$(firstword $(VT_FLAVOURS)))_SS_nldm_220123.lib
# SLVT serves the clock path (tree buffers, gates and controller cells) and the
# cells that setup repair swaps (SETUP_VT); every other step has SLVT as dont_use.
export CLOCK_VT        := SL
export CLOCK_LIBS      := $(foreach g,$(LIB_GROUPS),$(FLOW_LIB_DIR)/asap7sc7p5t_$(subst %,$(VT_NAME_$(CLOCK_VT)),$(g)).lib)
export CLOCK_LEF       := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(CLOCK_VT)_1x_220121a.lef
export MACRO_NAMES     := fakeram7_128x64 fakeram7_64x28 fakeram7_256x34 fakeregfile_32x46
export MACRO_LIBS      := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export STD_LEFS        := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS      := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)

# SYNTHESIS
# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
export DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export SYNTH_PERIOD_PS := 1053
export SYNTH_ADDER_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export ABC_SCRIPT      := $(FLOW_HOME)/scripts/abc_speed.script
export ABC_DRIVER      := BUFx2_ASAP7_75t_$(firstword $(VT_FLAVOURS))
export ABC_LOAD_FF     := 3.898
export TIE_HI          := TIEHIx1_ASAP7_75t_$(firstword $(VT_FLAVOURS)) H
export TIE_LO          := TIELOx1_ASAP7_75t_$(firstword $(VT_FLAVOURS)) L
export MIN_BUF         := BUFx2_ASAP7_75t_$(firstword $(VT_FLAVOURS)) A Y
# Flops of the register copies (*_copy_q): 672 in the path metrics, 106 in the
# branch-metric filters. Synthesis stops on any other number, since merged copies
# would bring the fanout chains back without another sign.
export SYNTH_COPY_FLOPS := 778
SYNTH_VARS             := DESIGN_TOP VT_FLAVOURS DONT_USE_CELLS SYNTH_PERIOD_PS SYNTH_COPY_FLOPS SYNTH_ADDER_MAP \
                          ABC_SCRIPT ABC_DRIVER ABC_LOAD_FF TIE_HI TIE_LO MIN_BUF

# FLOORPLAN
export CORE_UTIL       := 0.53
export CORE_ASPECT     := 1.5
export CORE_MARGIN     := 1.08
# The core of releases 1.0 and 1.1 (die 180.792 x 121.230 um), which the chip
# floorplan holds. Empty sizes the core from the netlist at CORE_UTIL.
export CORE_SIZE       := 178.632 119.070
export KEEPOUT_SIZE    := 40.0
export MIN_ROW_WIDTH   := 14.0
export PIN_LAYERS_H    := M4 M6
export PIN_LAYERS_V    := M5 M7
export TAP_CELL        := TAPCELL_ASAP7_75t_$(firstword $(VT_FLAVOURS))
export TAP_DISTANCE    := 25
FLOORPLAN_VARS         := CLOCK_VT CORE_UTIL CORE_ASPECT CORE_MARGIN CORE_SIZE KEEPOUT_SIZE MIN_ROW_WIDTH PIN_LAYERS_H \
                          PIN_LAYERS_V TAP_CELL TAP_DISTANCE

# POWER GRID
PDN_VARS               :=

# PLACEMENT
export SIGNAL_LAYERS   := M2-M7
export CLOCK_LAYERS    := M4-M7
export PLACE_PAD       := 1
export PLACE_DENSITY_ADDON := 0.25
# Setup is repaired to a margin for the step from the global-route estimate to
# the extracted layout: on the worst 50 endpoints of runs flow4 and flow5 the
# estimate read up to 12.7 ps better than extraction (runs/flow_margins.rst).
export SETUP_MARGIN    := 15
# Setup repair, from placement on, may also swap data-path cells to SLVT.
export SETUP_VT        := SL
# Scan scripts are owned apart from the flow. Once they are expected, a missing
# one stops the placement stage.
export SCAN_REQUIRED   := 1
export HOLD_BUF        := BUFx2_ASAP7_75t_$(firstword $(VT_FLAVOURS))
GPL_VARS               := SIGNAL_LAYERS CLOCK_LAYERS PLACE_PAD PLACE_DENSITY_ADDON SCAN_REQUIRED
PLACE_VARS             := SIGNAL_LAYERS CLOCK_LAYERS SETUP_MARGIN SETUP_VT

# SPARES
# Spare cells for a metal-only ECO, added after global placement. A cluster holds
# NAND2, NOR2 and INV for an added term or a changed polarity, a BUF for a weak
# driver, AOI22, OAI22 and AO22 for a select (the kit has no MUX2), XOR2 for a count
# or parity bit, and a scan flop for a missing register, with one tie cell. At a
# 21.6 um pitch (four strap pitches) 38 of the 40 grid points fall on rows, which
# gives 494 spares, about 1% of the placed cells, and puts every unit's cells within
# about 20 um of a cluster.
SPARE_FLAVOUR          := _ASAP7_75t_$(firstword $(VT_FLAVOURS))
export SPARE_PREFIX    := spare
export SPARE_PITCH     := 21.6
export SPARE_CELLS     := $(foreach c,NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 BUFx4 AOI22x1 OAI22x1 AO22x1 \
                            XOR2x1 SDFHx1,$(c)$(SPARE_FLAVOUR))
export SPARE_TIE       := TIELOx1$(SPARE_FLAVOUR)
SPARE_VARS             := SPARE_PREFIX SPARE_PITCH SPARE_CELLS SPARE_TIE
GPL_VARS               += $(SPARE_VARS)

# CLOCK TREE
export CTS_BUFFERS     := BUFx12f_ASAP7_75t_$(CLOCK_VT) BUFx16f_ASAP7_75t_$(CLOCK_VT)
export CTS_ROOT_BUF    := BUFx16f_ASAP7_75t_$(CLOCK_VT)
export CTS_CLUSTER_SIZE := 25
export CTS_CLUSTER_DIAMETER := 40
export INSERTION_LIMIT_PS := 350
export SKEW_LIMIT_PS   := 80
CTS_VARS               := CTS_BUFFERS CTS_ROOT_BUF CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
                          INSERTION_LIMIT_PS SKEW_LIMIT_PS

# REPAIR AFTER THE TREE
# Extracted slews in run flow3 came up to 5% above the flow's estimate (32 pins over
# the 320 ps limit, worst 336.5 ps), so slew is repaired with a 10% margin.
export HOLD_MARGIN     := 8
export HOLD_BUFFER_PERCENT := 10
export SLEW_MARGIN     := 10
REPAIR_VARS            := SETUP_MARGIN SETUP_VT HOLD_MARGIN HOLD_BUFFER_PERCENT FAST_CORNER SLEW_MARGIN

# ROUTING
export ROUTE_ADJUSTMENT := 0.25
export ROUTE_THREADS   := 10
# The filler placer matches each gap's implant, so every flavour in use has its fill.
FILL_MASTERS           := FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS      := $(foreach vt,$(VT_FLAVOURS) $(CLOCK_VT),$(foreach m,$(FILL_MASTERS),$(m)_ASAP7_75t_$(vt)))
GRT_VARS               := SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENT SETUP_MARGIN SETUP_VT HOLD_MARGIN SLEW_MARGIN
DRT_VARS               := SIGNAL_LAYERS
FINAL_VARS             := FILL_CELLS

# ECO
export ECO_SETUP_MARGIN := 5
export ECO_HOLD_MARGIN := 5
ECO_VARS               := SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN HOLD_BUFFER_PERCENT FILL_CELLS SIGNAL_LAYERS CLOCK_LAYERS

# REPORTS
# A mode named flow reads the flow SDC, for use before the mode SDCs exist.
export REPORT_MODES    ?= func shift capture
REPORT_VARS            := REPORT_MODES ROUTE_ADJUSTMENT
