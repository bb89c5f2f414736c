# RELEASE 1.1: FUNCTIONAL ECO ON THE 1.0 LAYOUT
# The frozen RTL and the 1.0 stages stay as they are. The change is a pair of
# patches in eco/r1.1, applied to a copy of the sources in build/r1.1/src.
R11          := build/r1.1
R11_SRC      := $(R11)/src
R11_PATCHES  := eco/r1.1/rtl.patch eco/r1.1/tests.patch
R11_COPIED   := rtl tb tests model scripts

.PHONY: r1.1-sources r1.1-synth
$(R11_SRC)/.stamp: FORCE
	@mkdir -p $(R11_SRC)
	@{ sha256sum $(R11_PATCHES) $$(find $(R11_COPIED) -type f ! -name '*.pyc' | sort); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@ changed"; fi

$(R11_SRC)/.done: $(R11_SRC)/.stamp
	rm -rf $(addprefix $(R11_SRC)/,$(R11_COPIED))
	cp -r $(R11_COPIED) $(R11_SRC)/
	for patch in $(R11_PATCHES); do patch -s -p1 -d $(R11_SRC) < $$patch || exit 1; done
	touch $@

r1.1-sources: $(R11_SRC)/.done

# SYNTHESIS
# The 1.1 RTL goes through the 1.0 synthesis script and settings.
$(R11)/flow/1_synth.stamp: FORCE $(R11_SRC)/.done flow/synth.tcl
	@mkdir -p $(R11)/flow
	$(call write_stamp,$(wildcard $(R11_SRC)/rtl/*.sv) flow/synth.tcl,$(SYNTH_VARS))

$(R11)/flow/1_synth.v: $(R11)/flow/1_synth.stamp | $(FLOW_LIB_DIR)/.done
	BUILD_DIR=$(R11)/flow RTL_DIR=$(R11_SRC)/rtl /usr/bin/time -f "synth %e s %M kB" \
	  $(YOSYS) -q -l $(R11)/flow/1_synth.log -c flow/synth.tcl

r1.1-synth: $(R11)/flow/1_synth.v

# LOGIC THAT DIFFERS
# Endpoints whose cones differ in structure are proved equal or different one by
# one, and the patch holds the new registers and the cones of those that differ.
R11_FLOW     := $(R11)/flow
R11_LIBS     := $(wildcard $(FLOW_LIB_DIR)/*_$(LIB_CORNER)_*.lib) $(MACRO_LIBS)
ECO11_THREADS ?= 8

$(R11_FLOW)/eco_patch.json: $(R11_FLOW)/1_synth.v $(B)/1_synth.v $(B)/7_eco.odb scripts/eco_diff.py
	ECO_THREADS=$(ECO11_THREADS) $(PYTHON_EXE) scripts/eco_diff.py $(B)/1_synth.v $(R11_FLOW)/1_synth.v $(B)/7_eco.v \
	  $@.new $(R11_FLOW)/eco_diff.rpt $(R11_LIBS)
	mv $@.new $@


# ECO ON THE 1.0 LAYOUT
export ECO11_BRANCH_BUFFER := BUFx2_ASAP7_75t_R
ECO11_VARS   := ECO11_BRANCH_BUFFER $(ECO_VARS)
ECO11_ENV = ECO11_DIR=$(R11_FLOW) ECO11_START=$(B)/7_eco ECO11_START_DIR=$(B)

$(R11_FLOW)/8_function.stamp: FORCE $(R11_FLOW)/eco_patch.json $(B)/7_eco.odb flow/eco_function.tcl $(LOAD_TCL) $(SDC_FILES)
	$(call write_stamp,$(R11_FLOW)/eco_patch.json $(B)/7_eco.odb flow/eco_function.tcl $(LOAD_TCL) $(SDC_FILES),$(ECO11_VARS))

$(R11_FLOW)/8_function_grt.odb: $(R11_FLOW)/8_function.stamp
	$(ECO11_ENV) /usr/bin/time -f "eco11 %e s %M kB" $(OR_RUN) -log $(R11_FLOW)/8_function.log flow/eco_function.tcl

# Each route attempt is a session of its own, as in the 1.0 ECO stage.
define eco11_route
	rm -f $(R11_FLOW)/$(1)_route*.log
	@for attempt in 1 2 3; do \
	  $(ECO11_ENV) ECO11_STAGE=$(1) ECO_ATTEMPT=$$attempt /usr/bin/time -f "eco11 $(1) route $$attempt %e s %M kB" \
	    $(OR_RUN) -log $(R11_FLOW)/$(1)_route$$attempt.log flow/eco_function_route.tcl && exit 0; \
	  grep -q 'ERROR DRT-1231' $(R11_FLOW)/$(1)_route$$attempt.log || exit 1; \
	done; \
	echo "ECO11 $(1) route stopped three times on pins without access points:"; \
	sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/  \1/p' $(R11_FLOW)/$(1)_route*.log; \
	exit 1
endef

$(R11_FLOW)/8_function.odb: $(R11_FLOW)/8_function_grt.odb flow/eco_function_route.tcl
	$(call eco11_route,8_function)

# The technology file counts its LEF paths from the DEF's folder.
$(R11_FLOW)/klayout.lyt: $(R11_FLOW)/8_function.stamp
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(STD_LEFS) $(CLOCK_LEF) $(MACRO_LEFS) --reference-dir $(R11_FLOW)

$(R11_FLOW)/%.gds: $(R11_FLOW)/%.odb $(R11_FLOW)/klayout.lyt
	/usr/bin/time -f "gds %e s %M kB" $(KLAYOUT) -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(R11_FLOW)/$*.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(R11_FLOW)/$*.tmp.gds -rd tech_file=$(R11_FLOW)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(R11_FLOW)/$*_gds.log 2>&1 || { tail -20 $(R11_FLOW)/$*_gds.log; exit 1; }
	mv $(R11_FLOW)/$*.tmp.gds $@

# REPAIR ON THE ROUTED ECO LAYOUT
# As in the 1.0 ECO stage, the repair reads the sign-off command's own extraction
# of the routed layout.
export ECO11_SPEF_DIR := $(R11_FLOW)/8_signoff/parasitics

$(R11_FLOW)/8_signoff/done: $(R11_FLOW)/8_function.gds
	signoff run signoff/lakina_rcd_r1_1.toml -D layout=$(R11_FLOW)/8_function --only parasitics \
	  -j $(FLOW_THREADS) --out $(R11_FLOW)/8_signoff
	@for corner in $(LIB_CORNER) $(FAST_CORNER); do \
	  test -s $(ECO11_SPEF_DIR)/$$corner.spef || { echo "no $$corner extraction in $(ECO11_SPEF_DIR)"; exit 1; }; done
	touch $@

$(R11_FLOW)/9_function_eco.stamp: FORCE $(R11_FLOW)/8_function.odb $(R11_FLOW)/8_signoff/done flow/eco_function_repair.tcl \
    $(LOAD_TCL) $(SDC_FILES)
	$(call write_stamp,$(R11_FLOW)/8_function.odb $(ECO11_SPEF_DIR)/$(LIB_CORNER).spef $(ECO11_SPEF_DIR)/$(FAST_CORNER).spef \
	  flow/eco_function_repair.tcl $(LOAD_TCL) $(SDC_FILES),$(ECO_VARS))

$(R11_FLOW)/9_function_eco_grt.odb: $(R11_FLOW)/9_function_eco.stamp
	$(ECO11_ENV) /usr/bin/time -f "eco11 repair %e s %M kB" $(OR_RUN) -log $(R11_FLOW)/9_function_eco.log \
	  flow/eco_function_repair.tcl

# A round that changed no cell leaves the routed layout as it was, and the router
# would only redo its pin access, which takes most of its time here.
$(R11_FLOW)/9_function_eco.odb: $(R11_FLOW)/9_function_eco_grt.odb flow/eco_function_route.tcl
	@if grep -qx 'cells_added 0' $(R11_FLOW)/9_function_eco_changes.txt \
	    && grep -qx 'cells_resized 0' $(R11_FLOW)/9_function_eco_changes.txt; then \
	  echo "ECO11 repair changed no cell: 9_function_eco is 8_function"; \
	  for ext in def v sdc odb; do cp $(R11_FLOW)/8_function.$$ext $(R11_FLOW)/9_function_eco.$$ext; done; \
	else \
	  $(MAKE) --no-print-directory eco11-route-9; \
	fi

.PHONY: eco11-route-9
eco11-route-9:
	$(call eco11_route,9_function_eco)

.PHONY: r1.1-eco
r1.1-eco: $(R11_FLOW)/9_function_eco.gds

# SIGN-OFF OF 1.1
# The same steps as the 1.0 sign-off, on the ECO's layout, with the views and the own
# checks in build/r1.1.
R11_FINAL := $(R11_FLOW)/9_function_eco
VIEWS_JOBS ?= 4
R11_CHECK_ARGS = FINAL=$(R11_FINAL) VIEWS=$(R11_FLOW)/views VIEWS_CHECK=$(R11_FLOW)/views_check OWN=$(R11)/own \
                 OWN_BUILD=$(R11_FLOW) OWN_FLOORPLAN_DB=$(B)/2_floorplan.odb OWN_TESTS=$(R11_SRC)/tests

signoff: $(R11_FINAL).gds
	@status=0; \
	$(MAKE) --no-print-directory r1.1-frozen-check || status=1; \
	signoff run signoff/lakina_rcd_r1_1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory $(R11_CHECK_ARGS) views || status=1; \
	$(MAKE) --no-print-directory -k -j $(VIEWS_JOBS) $(R11_CHECK_ARGS) views-check views-check-bad || status=1; \
	{ $(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(R11_CHECK_ARGS) views-compare \
	  && $(MAKE) --no-print-directory $(R11_CHECK_ARGS) views-compare-bad; } || status=1; \
	$(MAKE) --no-print-directory -k $(R11_CHECK_ARGS) own-checks || status=1; \
	exit $$status

# FROZEN TABLE
# The [frozen] table of the 1.1 sign-off is committed. It must equal the one that
# the ECO's record of changes gives, or the sign-off would except the wrong cells.
$(R11_FLOW)/frozen.toml: $(R11_FLOW)/8_function_grt.odb scripts/frozen_table.py
	$(PYTHON_EXE) scripts/frozen_table.py $(R11_FLOW)/eco_changes.txt $@

.PHONY: r1.1-frozen-check
r1.1-frozen-check: $(R11_FLOW)/frozen.toml
	@cmp -s $< signoff/lakina_rcd_r1_1_frozen.toml || { \
	  echo "signoff/lakina_rcd_r1_1_frozen.toml differs from the ECO's $<; copy it after review"; exit 1; }
