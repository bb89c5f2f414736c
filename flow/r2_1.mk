# RELEASE 2.1: METAL-ONLY ECO ON THE 2.0 LAYOUT
# The 2.0 sources and stages stay as they are. The function change is a set of
# patches in eco/r2.1, applied to a copy of the sources in build/r2.1/src, and the
# layout change is a rewiring of the 2.0 spare cells on build/flow/7_eco.odb.
R21          := build/r2.1
R21_SRC      := $(R21)/src
R21_FLOW     := $(R21)/flow
R21_PATCHES  := eco/r2.1/rtl.patch eco/r2.1/tests.patch eco/r2.1/model.patch
R21_COPIED   := rtl tb tests model scripts

.PHONY: r2.1-sources r2.1-synth
$(R21_SRC)/.stamp: FORCE
	@mkdir -p $(R21_SRC)
	@{ sha256sum $(R21_PATCHES) design.json $$(find $(R21_COPIED) -type f ! -name '*.pyc' | sort); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@ changed"; fi

$(R21_SRC)/.done: $(R21_SRC)/.stamp
	rm -rf $(addprefix $(R21_SRC)/,$(R21_COPIED))
	cp -r $(R21_COPIED) $(R21_SRC)/
	for patch in $(R21_PATCHES); do patch -s -p1 -d $(R21_SRC) < $$patch || exit 1; done
	# The copy's own scripts (the four-state run) read the file list from its root.
	cp design.json $(R21_SRC)/design.json
	touch $@

r2.1-sources: $(R21_SRC)/.done

# SYNTHESIS
# The 2.1 RTL goes through the 2.0 synthesis script and settings. Its netlist is
# what the equivalence check compares the rewired layout with.
$(R21_FLOW)/1_synth.stamp: FORCE $(R21_SRC)/.done flow/synth.tcl
	@mkdir -p $(R21_FLOW)
	$(call write_stamp,$(wildcard $(R21_SRC)/rtl/*.sv) flow/synth.tcl,$(SYNTH_VARS))

$(R21_FLOW)/1_synth.v: $(R21_FLOW)/1_synth.stamp | $(FLOW_LIB_DIR)/.done
	BUILD_DIR=$(R21_FLOW) RTL_DIR=$(R21_SRC)/rtl /usr/bin/time -f "synth %e s %M kB" \
	  $(YOSYS) -q -l $(R21_FLOW)/1_synth.log -c flow/synth.tcl

r2.1-synth: $(R21_FLOW)/1_synth.v

# TAPPED NETS
# Each net that the spares read must compute its role's function in the 2.0 netlist.
R21_TAPS := eco/r2.1/taps.tsv

$(R21_FLOW)/taps.txt: $(B)/7_eco.v $(R21_TAPS) scripts/eco_taps.py
	@mkdir -p $(R21_FLOW)
	python3 scripts/eco_taps.py check $(B)/7_eco.v $(R21_TAPS) $(FLOW_LIB_DIR) > $@.new
	mv $@.new $@

# A table with two roles swapped must be rejected.
.PHONY: r2.1-taps-bad
r2.1-taps-bad: $(B)/7_eco.v $(R21_TAPS) scripts/eco_taps.py
	@mkdir -p $(R21_FLOW)
	awk -F'\t' -v OFS='\t' '$$1 == "front_load" { $$2 = "_40214_" } $$1 == "id_sel" { $$2 = "_10062_" } { print }' \
	  $(R21_TAPS) > $(R21_FLOW)/taps_bad.tsv
	@if python3 scripts/eco_taps.py check $(B)/7_eco.v $(R21_FLOW)/taps_bad.tsv $(FLOW_LIB_DIR) \
	    > $(R21_FLOW)/taps_bad.log; then echo "TAPS BAD INPUT FAIL: accepted"; exit 1; fi
	@grep "^TAP" $(R21_FLOW)/taps_bad.log | grep -v " ok$$"
	@echo "TAPS BAD INPUT PASS: rejected"

# ECO ON THE 2.0 LAYOUT
# The spare cells are rewired on the routed 2.0 database. No cell is added, moved
# or resized, and only the nets whose pins change are routed again.
ECO21_ENV = ECO21_DIR=$(R21_FLOW) ECO21_START=$(B)/7_eco ECO21_START_DIR=$(B) ECO21_TAPS=$(R21_TAPS)
ECO21_INPUTS := $(B)/7_eco.odb $(B)/spares.txt $(B)/scan_chains.txt $(R21_TAPS) flow/eco_spares.tcl \
                flow/scan_lib.tcl $(LOAD_TCL) $(SDC_FILES)

$(R21_FLOW)/8_spares.stamp: FORCE $(ECO21_INPUTS) $(R21_FLOW)/taps.txt
	$(call write_stamp,$(ECO21_INPUTS),SIGNAL_LAYERS CLOCK_LAYERS)

$(R21_FLOW)/8_spares_grt.odb: $(R21_FLOW)/8_spares.stamp
	$(ECO21_ENV) /usr/bin/time -f "eco21 %e s %M kB" $(OR_RUN) -log $(R21_FLOW)/8_spares.log flow/eco_spares.tcl

# Each route attempt is a session of its own. An attempt stopped by DRT-1231 hands
# its pins to the next, which clears their nets too.
$(R21_FLOW)/8_spares.odb: $(R21_FLOW)/8_spares_grt.odb flow/eco_spares_route.tcl
	rm -f $(R21_FLOW)/8_spares_route*.log
	@for attempt in 1 2 3; do \
	  $(ECO21_ENV) ECO_ATTEMPT=$$attempt /usr/bin/time -f "eco21 route $$attempt %e s %M kB" \
	    $(OR_RUN) -log $(R21_FLOW)/8_spares_route$$attempt.log flow/eco_spares_route.tcl && exit 0; \
	  grep -q 'ERROR DRT-1231' $(R21_FLOW)/8_spares_route$$attempt.log || exit 1; \
	done; \
	echo "ECO21 route stopped three times on pins without access points:"; \
	sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/  \1/p' $(R21_FLOW)/8_spares_route*.log; \
	exit 1

# The technology file counts its LEF paths from the DEF's folder.
$(R21_FLOW)/klayout.lyt: $(R21_FLOW)/8_spares.stamp
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(STD_LEFS) $(CLOCK_LEF) $(MACRO_LEFS) --reference-dir $(R21_FLOW)

$(R21_FLOW)/%.gds: $(R21_FLOW)/%.odb $(R21_FLOW)/klayout.lyt
	/usr/bin/time -f "gds %e s %M kB" $(KLAYOUT) -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(R21_FLOW)/$*.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(R21_FLOW)/$*.tmp.gds -rd tech_file=$(R21_FLOW)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(R21_FLOW)/$*_gds.log 2>&1 || { tail -20 $(R21_FLOW)/$*_gds.log; exit 1; }
	mv $(R21_FLOW)/$*.tmp.gds $@

.PHONY: r2.1-eco
r2.1-eco: $(R21_FLOW)/8_spares.gds

# FROZEN TABLE
# The [frozen] table of the 2.1 sign-off is committed. It must equal the one that
# the ECO's record of changes gives, or the sign-off would except the wrong cell.
$(R21_FLOW)/frozen.toml: $(R21_FLOW)/8_spares_grt.odb scripts/frozen_table.py
	$(PYTHON_EXE) scripts/frozen_table.py $(R21_FLOW)/eco_changes.txt $@

.PHONY: r2.1-frozen-check
r2.1-frozen-check: $(R21_FLOW)/frozen.toml
	@cmp -s $< signoff/lakina_rcd_950_r2_1_frozen.toml || { \
	  echo "signoff/lakina_rcd_950_r2_1_frozen.toml differs from the ECO's $<"; diff $< signoff/lakina_rcd_950_r2_1_frozen.toml; exit 1; }
	@echo "FROZEN TABLE PASS: equal to the ECO's record"

# SIGN-OFF OF 2.1
# The same steps as the 2.0 sign-off, on the rewired layout, with the views and the
# own checks in build/r2.1 and the patched tests.
R21_FINAL := $(R21_FLOW)/8_spares
R21_SIGNOFF_CONFIG := signoff/lakina_rcd_950_r2_1.toml
R21_CHECK_ARGS = FINAL=$(R21_FINAL) VIEWS=$(R21_FLOW)/views VIEWS_CHECK=$(R21_FLOW)/views_check OWN=$(R21)/own \
                 OWN_BUILD=$(R21_FLOW) OWN_FLOORPLAN_DB=$(B)/2_floorplan.odb OWN_TESTS=$(R21_SRC)/tests

.PHONY: signoff-r2.1
signoff-r2.1: $(R21_FINAL).gds $(R21_FLOW)/1_synth.v $(R21_SRC)/.done
	@status=0; \
	$(MAKE) --no-print-directory r2.1-frozen-check r2.1-taps-bad || status=1; \
	signoff run $(R21_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory $(R21_CHECK_ARGS) views || status=1; \
	$(MAKE) --no-print-directory -k -j $(VIEWS_JOBS) $(R21_CHECK_ARGS) views-check views-check-bad || status=1; \
	{ $(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(R21_CHECK_ARGS) views-compare \
	  && $(MAKE) --no-print-directory $(R21_CHECK_ARGS) views-compare-bad; } || status=1; \
	$(MAKE) --no-print-directory -k $(R21_CHECK_ARGS) own-checks || status=1; \
	$(MAKE) --no-print-directory -k r2.1-gds-compare r2.1-gds-compare-bad r2.1-lef-compare r2.1-lef-compare-bad \
	  || status=1; \
	exit $$status

include flow/compare.mk
