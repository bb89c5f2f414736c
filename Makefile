FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export BUILD_DIR := build/flow
include flow/config.mk

YOSYS    ?= yosys
OPENROAD ?= openroad
# The placement picture needs a Python with the klayout module.
PYTHON_EXE ?= python3
export PYTHON_EXE
export QT_QPA_PLATFORM := offscreen
B := $(BUILD_DIR)
# The layout that sign-off, the views and the own checks judge: by default the
# ECO's, a repair of the routed and filled layout on sign-off's own extraction
# (FINAL=build/flow/6_final judges the layout before it).
FINAL ?= $(B)/7_eco
OR_RUN = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: synth synth-units floorplan pdn place cts repair route final eco picture gds-picture reports ci-place clean-flow or-run FORCE
FORCE:

# STAMPS
# A stage reruns only when the content of its inputs or settings changes: each
# stamp is rewritten only when the hashes and values it records differ.
define write_stamp
	@mkdir -p $(B)
	@{ $(foreach v,$(2),echo '$(v)=$($(v))';) sha256sum $(1) /dev/null; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

export RTL_DIR ?= rtl
RTL_FILES    := $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOW_SDC     := $(firstword $(wildcard constraints/flow.sdc) $(B)/provisional.sdc)
# The flow SDC sources the mode-independent files beside it, so all of them count.
SDC_FILES    := $(sort $(wildcard constraints/*.sdc) $(FLOW_SDC))
SCAN_FILES   := $(wildcard flow/scan_*.tcl)
export FLOW_SDC
# The spare-cell procedures are sourced by the stages from global placement on.
LOAD_TCL     := flow/load.tcl flow/spares.tcl

# LIBRARIES
# Liberty files are unpacked once into the build folder; yosys and abc read them plain.
LIB_VARS := PLATFORM_DIR LIB_CORNER FAST_CORNER
$(FLOW_LIB_DIR)/.stamp: FORCE
	@mkdir -p $(FLOW_LIB_DIR)
	$(call write_stamp,,$(LIB_VARS))

$(FLOW_LIB_DIR)/.done: $(FLOW_LIB_DIR)/.stamp
	@mkdir -p $(FLOW_LIB_DIR)
	for f in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(LIB_CORNER)_*.lib* $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(FAST_CORNER)_*.lib*; do \
	  n=$$(basename $$f .gz); \
	  case $$f in *.gz) zcat $$f > $(FLOW_LIB_DIR)/$$n ;; *) cp $$f $(FLOW_LIB_DIR)/$$n ;; esac; \
	done
	touch $@

# SYNTHESIS
$(B)/1_synth.stamp: FORCE $(RTL_FILES) flow/synth.tcl
	$(call write_stamp,$(RTL_FILES) flow/synth.tcl,$(SYNTH_VARS))

$(B)/1_synth.v: $(B)/1_synth.stamp | $(FLOW_LIB_DIR)/.done
	/usr/bin/time -f "synth %e s %M kB" $(YOSYS) -q -l $(B)/1_synth.log -c flow/synth.tcl

$(B)/1_synth_units.rpt: $(B)/1_synth.stamp | $(FLOW_LIB_DIR)/.done
	SYNTH_UNITS=1 $(YOSYS) -q -l $(B)/1_synth_units.log -c flow/synth.tcl

synth: $(B)/1_synth.v
synth-units: $(B)/1_synth_units.rpt

# FLOORPLAN
$(B)/2_floorplan.stamp: FORCE $(B)/1_synth.v flow/floorplan.tcl $(LOAD_TCL)
	$(call write_stamp,$(B)/1_synth.v flow/floorplan.tcl $(LOAD_TCL),$(FLOORPLAN_VARS))

$(B)/2_floorplan.odb: $(B)/2_floorplan.stamp
	/usr/bin/time -f "floorplan %e s %M kB" $(OR_RUN) -log $(B)/2_floorplan.log flow/floorplan.tcl

floorplan: $(B)/2_floorplan.odb

# POWER GRID
$(B)/2_pdn.stamp: FORCE $(B)/2_floorplan.odb flow/pdn.tcl $(LOAD_TCL)
	$(call write_stamp,$(B)/2_floorplan.odb flow/pdn.tcl $(LOAD_TCL),$(PDN_VARS))

$(B)/2_pdn.odb: $(B)/2_pdn.stamp
	/usr/bin/time -f "pdn %e s %M kB" $(OR_RUN) -log $(B)/2_pdn.log flow/pdn.tcl

pdn: $(B)/2_pdn.odb

# GLOBAL PLACEMENT, SCAN
$(B)/3_gpl.stamp: FORCE $(B)/2_pdn.odb flow/global_place.tcl $(LOAD_TCL) $(SDC_FILES) $(SCAN_FILES)
	$(call write_stamp,$(B)/2_pdn.odb flow/global_place.tcl $(LOAD_TCL) $(SDC_FILES) $(SCAN_FILES),$(GPL_VARS))

$(B)/3_gpl.odb: $(B)/3_gpl.stamp
	/usr/bin/time -f "global_place %e s %M kB" $(OR_RUN) -log $(B)/3_gpl.log flow/global_place.tcl

# REPAIR, DETAILED PLACEMENT
$(B)/3_place.stamp: FORCE $(B)/3_gpl.odb flow/place.tcl $(LOAD_TCL) $(SDC_FILES)
	$(call write_stamp,$(B)/3_gpl.odb flow/place.tcl $(LOAD_TCL) $(SDC_FILES),$(PLACE_VARS))

$(B)/3_place.odb: $(B)/3_place.stamp
	/usr/bin/time -f "place %e s %M kB" $(OR_RUN) -log $(B)/3_place.log flow/place.tcl

place: $(B)/3_place.odb

# CLOCK TREE
$(B)/4_cts.stamp: FORCE $(B)/3_place.odb flow/cts.tcl $(LOAD_TCL) $(SDC_FILES)
	$(call write_stamp,$(B)/3_place.odb flow/cts.tcl $(LOAD_TCL) $(SDC_FILES),$(CTS_VARS))

$(B)/4_cts.odb: $(B)/4_cts.stamp
	/usr/bin/time -f "cts %e s %M kB" $(OR_RUN) -log $(B)/4_cts.log flow/cts.tcl

cts: $(B)/4_cts.odb

# REPAIR AFTER THE TREE
$(B)/4_repair.stamp: FORCE $(B)/4_cts.odb flow/cts_repair.tcl $(LOAD_TCL) $(SDC_FILES)
	$(call write_stamp,$(B)/4_cts.odb flow/cts_repair.tcl $(LOAD_TCL) $(SDC_FILES),$(REPAIR_VARS))

$(B)/4_repair.odb: $(B)/4_repair.stamp
	/usr/bin/time -f "cts_repair %e s %M kB" $(OR_RUN) -log $(B)/4_repair.log flow/cts_repair.tcl

repair: $(B)/4_repair.odb

# GLOBAL ROUTE
$(B)/5_grt.stamp: FORCE $(B)/4_repair.odb flow/route_global.tcl $(LOAD_TCL) $(SDC_FILES)
	$(call write_stamp,$(B)/4_repair.odb flow/route_global.tcl $(LOAD_TCL) $(SDC_FILES),$(GRT_VARS))

$(B)/5_grt.odb: $(B)/5_grt.stamp
	/usr/bin/time -f "global_route %e s %M kB" $(OR_RUN) -log $(B)/5_grt.log flow/route_global.tcl

# DETAILED ROUTE
$(B)/5_route.stamp: FORCE $(B)/5_grt.odb flow/route.tcl $(LOAD_TCL)
	$(call write_stamp,$(B)/5_grt.odb flow/route.tcl $(LOAD_TCL),$(DRT_VARS))

$(B)/5_route.odb: $(B)/5_route.stamp
	/usr/bin/time -f "detailed_route %e s %M kB" $(OR_RUN) -log $(B)/5_route.log flow/route.tcl

route: $(B)/5_route.odb

# FILL AND FINAL VIEWS
$(B)/6_final.stamp: FORCE $(B)/5_route.odb flow/finish.tcl $(LOAD_TCL) $(SDC_FILES)
	$(call write_stamp,$(B)/5_route.odb flow/finish.tcl $(LOAD_TCL) $(SDC_FILES),$(FINAL_VARS))

$(B)/6_final.odb: $(B)/6_final.stamp
	/usr/bin/time -f "finish %e s %M kB" $(OR_RUN) -log $(B)/6_final.log flow/finish.tcl

# GDS
# The cells' layouts come from the kit; the SRAM abstracts have none, and stay
# empty cells in the stream. The technology file is generated beside the DEF, as
# its LEF paths count from the DEF's folder.
KLAYOUT        ?= klayout
GDS_FILES      := $(foreach vt,$(VT_FLAVOURS) $(CLOCK_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY := fakeram.*|fakeregfile.*

$(B)/klayout.lyt: $(B)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(STD_LEFS) $(CLOCK_LEF) $(MACRO_LEFS) --reference-dir $(B)

$(B)/%.gds: $(B)/%.odb $(B)/klayout.lyt
	/usr/bin/time -f "gds %e s %M kB" $(KLAYOUT) -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(B)/$*.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(B)/$*.tmp.gds -rd tech_file=$(B)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(B)/$*_gds.log 2>&1 || { tail -20 $(B)/$*_gds.log; exit 1; }
	mv $(B)/$*.tmp.gds $@

final: $(B)/6_final.gds

# ECO ON THE ROUTED LAYOUT
# The sign-off command extracts the routed layout, and the repair reads that
# extraction, so it sees the slack that sign-off sees. make signoff judges the
# repaired layout.
export ECO_SPEF_DIR := $(B)/6_signoff/parasitics

$(B)/6_signoff/done: $(B)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -D flow=$(B) -D layout=$(B)/6_final --only parasitics \
	  -j $(FLOW_THREADS) --out $(B)/6_signoff
	@for corner in $(LIB_CORNER) $(FAST_CORNER); do \
	  test -s $(ECO_SPEF_DIR)/$$corner.spef || { echo "no $$corner extraction in $(ECO_SPEF_DIR)"; exit 1; }; done
	touch $@

$(B)/7_eco.stamp: FORCE $(B)/6_final.odb $(B)/6_signoff/done flow/eco.tcl flow/eco_route.tcl $(LOAD_TCL) $(SDC_FILES)
	$(call write_stamp,$(B)/6_final.odb $(ECO_SPEF_DIR)/$(LIB_CORNER).spef $(ECO_SPEF_DIR)/$(FAST_CORNER).spef \
	  flow/eco.tcl flow/eco_route.tcl $(LOAD_TCL) $(SDC_FILES),$(ECO_VARS))

$(B)/7_eco_grt.odb: $(B)/7_eco.stamp
	/usr/bin/time -f "eco %e s %M kB" $(OR_RUN) -log $(B)/7_eco.log flow/eco.tcl

# Each route attempt is a session of its own, so that its log is complete when the
# router stops. An attempt stopped by DRT-1231 hands its pins to the next, which
# clears their nets too. After three such stops the stage fails with the pins named.
$(B)/7_eco.odb: $(B)/7_eco_grt.odb
	rm -f $(B)/7_eco_route*.log
	@for attempt in 1 2 3; do \
	  ECO_ATTEMPT=$$attempt /usr/bin/time -f "eco route $$attempt %e s %M kB" \
	    $(OR_RUN) -log $(B)/7_eco_route$$attempt.log flow/eco_route.tcl && exit 0; \
	  grep -q 'ERROR DRT-1231' $(B)/7_eco_route$$attempt.log || exit 1; \
	done; \
	echo "ECO route stopped three times on pins without access points:"; \
	sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/  \1/p' $(B)/7_eco_route*.log; \
	exit 1

eco: $(B)/7_eco.gds

# PICTURES
# The README picture shows the final layout's cells coloured by unit, without
# wires, fill or taps. gds-picture draws the routed metals from the GDS instead.
# PICTURE_ADDED names the records of changes of an ECO, whose added cells get a colour of
# their own (build/r1.1/flow/eco_changes.txt and 9_function_eco_changes.txt for 1.1).
PICTURE_ADDED ?=
$(FINAL)_units.txt: $(FINAL).odb flow/picture.tcl
	PICTURE_DB=$< PICTURE_CELLS=$@ PICTURE_ADDED="$(PICTURE_ADDED)" $(OR_RUN) -log $(FINAL)_units.log flow/picture.tcl

$(FINAL)_units.png: $(FINAL)_units.txt flow/picture.py
	$(PYTHON_EXE) flow/picture.py $< $@

picture: $(FINAL)_units.png

$(FINAL).png: $(FINAL).gds flow/gds_picture.py
	$(PYTHON_EXE) flow/gds_picture.py $< $(PLATFORM_DIR)/KLayout/asap7.lyp $@

gds-picture: $(FINAL).png

# REPORTS
$(B)/reports.stamp: FORCE $(B)/3_place.odb $(B)/4_cts.odb flow/reports.tcl $(LOAD_TCL) $(SDC_FILES)
	$(call write_stamp,$(B)/3_place.odb $(B)/4_cts.odb flow/reports.tcl $(LOAD_TCL) $(SDC_FILES),$(REPORT_VARS))

$(B)/reports/done: $(B)/reports.stamp
	@mkdir -p $(B)/reports
	for mode in $(REPORT_MODES); do \
	  REPORT_KIND=timing REPORT_MODE=$$mode $(OR_RUN) -log $(B)/reports/timing_$$mode.log flow/reports.tcl || exit 1; \
	  REPORT_KIND=clock REPORT_MODE=$$mode $(OR_RUN) -log $(B)/reports/clock_$$mode.log flow/reports.tcl || exit 1; \
	done
	REPORT_KIND=route REPORT_MODE=flow $(OR_RUN) -log $(B)/reports/route.log flow/reports.tcl
	touch $@

reports: $(B)/reports/done

# CI THROUGH GLOBAL PLACEMENT
ci-place: $(B)/3_gpl.odb
	$(OR_RUN) -log $(B)/ci_place.log flow/ci_check.tcl

clean-flow:
	rm -rf $(B)

# A script of one's own, run with the flow's settings (make or-run SCRIPT=file.tcl)
or-run:
	$(OR_RUN) $(SCRIPT)

# HAND-OFF VIEWS AND OWN CHECKS
# Both read the layout that sign-off judges (FINAL).
VIEWS_DB         := $(FINAL).odb
VIEWS_GDS        := $(FINAL).gds
OWN_BUILD        := $(B)
OWN_LAYOUT_DB    := $(FINAL).odb
OWN_SCAN_NETLIST := $(FINAL).v
include flow/views.mk
include flow/own_checks.mk

# SIGN-OFF
# The GDS is built, the sign-off command runs in full, then the hand-off views, their
# loading check, the model comparison and the own checks on the final layout. Every
# step runs even when one before it fails, and the target fails if any did.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, which later
# runs are compared with.
SIGNOFF_CONFIG ?= signoff/lakina_rcd_950.toml
SIGNOFF_CORES  ?= 8
SIGNOFF_ARGS   ?=
VIEWS_JOBS     ?= 4
.PHONY: signoff signoff-r2.0 signoff-r1.0 signoff-r1.1
# Release 2.0 is signed off first, then release 2.1 on its ECO (flow/r2_1.mk).
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-r2.0 || status=1; \
	$(MAKE) --no-print-directory signoff-r2.1 || status=1; \
	exit $$status

signoff-r2.0: $(FINAL).gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(B) -D layout=$(FINAL) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory -k -j $(VIEWS_JOBS) views-check views-check-bad || status=1; \
	{ $(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-compare && $(MAKE) --no-print-directory views-compare-bad; } || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# EARLIER RELEASES
# Each earlier release is rebuilt and signed off from its own commit: make unpacks the
# commit into a folder under build/release and runs that commit's make signoff there,
# with its own build folder, limits and runs/signoff.csv. Only the tools and settings
# named here pass into it. No lock lies beside that folder, so its lock check reads N/A.
RELEASE_1.0 := 71ff1b5a5eea665fe6066048d735c868ec1cbe11
RELEASE_1.1 := c7be1819616dc05b7ad0a9a3925d9816f5658759
RELEASE_DIR := build/release
RELEASE_ENV  = env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE)

$(RELEASE_DIR)/r%/.unpacked:
	rm -rf $(RELEASE_DIR)/r$*
	mkdir -p $(RELEASE_DIR)/r$*
	git archive $(RELEASE_$*) | tar -x -C $(RELEASE_DIR)/r$*
	touch $@

signoff-r1.0 signoff-r1.1: signoff-r%: $(RELEASE_DIR)/r%/.unpacked
	$(RELEASE_ENV) $(MAKE) -C $(RELEASE_DIR)/r$* signoff SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_ARGS="$(SIGNOFF_ARGS)"

# RELEASE 2.1
include flow/r2_1.mk
