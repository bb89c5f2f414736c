# HAND-OFF VIEWS
# A trial on an unrouted database sets VIEWS_EXTRACT=0 and VIEWS_GDS= to get
# the placement estimate, with no SPEF and no GDS.
VIEWS             ?= $(B)/views
VIEWS_DB          ?= $(B)/6_final.odb
VIEWS_GDS         ?= $(B)/6_final.gds
VIEWS_EXTRACT     ?= 1
VIEWS_THREADS     ?= $(FLOW_THREADS)
VIEWS_CORNERS     := SS TT FF
VIEWS_MODES       := func shift capture
VIEWS_MODEL_SDC   := constraints/func.sdc
VIEWS_CLOCK_PORTS := rclk cclk regclk sclk
VIEWS_RCX_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_LIB_DIR     := $(VIEWS)/lib
VIEWS_SPEF_FILES  := $(foreach c,$(VIEWS_CORNERS),$(VIEWS)/spef/$(c).spef)
VIEWS_MODELS      := $(foreach c,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(c)_max.lib $(VIEWS)/$(DESIGN_TOP)_$(c)_min.lib)
VIEWS_SDCS        := $(foreach m,$(VIEWS_MODES),$(VIEWS)/sdc/$(m).sdc)
VIEWS_CONSTRAINTS := $(wildcard constraints/*.sdc)
VIEWS_RUN = env FLOW_THREADS=$(VIEWS_THREADS) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS) \
            $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit

export VIEWS_CLOCK_PORTS VIEWS_RCX_RULES VIEWS_MODEL_SDC

.PHONY: views

# CORNER LIBRARIES
# The flow unpacks its slow and fast corners. Any other corner takes the same
# files with the corner in their name, unpacked here.
VIEWS_FLOW_CORNERS := $(LIB_CORNER) $(FAST_CORNER)
views_libs = $(subst _$(LIB_CORNER)_,_$(1)_,$(if $(filter $(1),$(VIEWS_FLOW_CORNERS)),$(2),$(patsubst $(FLOW_LIB_DIR)/%,$(VIEWS_LIB_DIR)/%,$(2))))

$(VIEWS_LIB_DIR)/.done: flow/config.mk flow/views.mk
	@mkdir -p $(VIEWS_LIB_DIR)
	for f in $(foreach c,$(filter-out $(VIEWS_FLOW_CORNERS),$(VIEWS_CORNERS)),$(call views_libs,$(c),$(STD_LIBS) $(CLOCK_LIBS))); do \
	  n=$$(basename $$f); \
	  if [ -f $(PLATFORM_DIR)/lib/NLDM/$$n.gz ]; then zcat $(PLATFORM_DIR)/lib/NLDM/$$n.gz > $$f; \
	  elif [ -f $(PLATFORM_DIR)/lib/NLDM/$$n ]; then cp $(PLATFORM_DIR)/lib/NLDM/$$n $$f; \
	  else echo "views: no Liberty file $$n in the kit"; exit 1; fi; \
	done
	touch $@

# ABSTRACT, NETLISTS, PARASITICS
$(VIEWS)/layout.done: $(VIEWS_DB) flow/views.tcl $(LOAD_TCL)
	@mkdir -p $(VIEWS)
	rm -f $(VIEWS_SPEF_FILES)
	VIEWS_STEP=layout VIEWS_EXTRACT=$(VIEWS_EXTRACT) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  /usr/bin/time -f "views layout %e s %M kB" $(VIEWS_RUN) -log $(VIEWS)/layout.log flow/views.tcl
	touch $@

$(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP)_pg.v: $(VIEWS)/layout.done
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

$(VIEWS)/spef/%.spef: $(VIEWS)/layout.done
	@test -s $@ || { echo "views: $@ was not written (VIEWS_EXTRACT=$(VIEWS_EXTRACT))"; exit 1; }

# TIMING MODELS
# A late (max) and an early (min) model per corner. One session times the port
# arcs flat with the derates, writes the frame of pins and tables, and a late
# and an early frame whose output tables are timed flat at each load point. The
# script fills the late frame with the latest arcs and the early frame with the
# earliest.
views_spef = $(if $(filter 1,$(VIEWS_EXTRACT)),$(VIEWS)/spef/$(1).spef)

$(VIEWS)/model/%.done: $(VIEWS)/layout.done $(VIEWS_LIB_DIR)/.done $(FLOW_LIB_DIR)/.done $(VIEWS_CONSTRAINTS) \
                       flow/views.tcl flow/views_sdc.tcl flow/views_arcs.tcl
	@mkdir -p $(VIEWS)/model
	VIEWS_STEP=model VIEWS_CORNER=$* VIEWS_SPEF=$(call views_spef,$*) \
	  STD_LIBS="$(call views_libs,$*,$(STD_LIBS))" CLOCK_LIBS="$(call views_libs,$*,$(CLOCK_LIBS))" \
	  /usr/bin/time -f "views model $* %e s %M kB" $(VIEWS_RUN) -log $(VIEWS)/model_$*.log flow/views.tcl
	touch $@

$(VIEWS)/$(DESIGN_TOP)_%_max.lib $(VIEWS)/$(DESIGN_TOP)_%_min.lib: $(VIEWS)/model/%.done scripts/model_bounds.py
	python3 scripts/model_bounds.py $(VIEWS)/model/$(DESIGN_TOP)_$*_late.lib $(VIEWS)/model/ports_$*.tsv \
	  --library $(DESIGN_TOP)_$* --late $(VIEWS)/$(DESIGN_TOP)_$*_max.lib --early /dev/null
	python3 scripts/model_bounds.py $(VIEWS)/model/$(DESIGN_TOP)_$*_early.lib $(VIEWS)/model/ports_$*.tsv \
	  --library $(DESIGN_TOP)_$* --late /dev/null --early $(VIEWS)/$(DESIGN_TOP)_$*_min.lib

# MODE CONSTRAINTS
$(VIEWS)/sdc/%.sdc: $(VIEWS)/layout.done $(FLOW_LIB_DIR)/.done $(VIEWS_CONSTRAINTS) flow/views.tcl
	VIEWS_STEP=sdc VIEWS_MODE=$* VIEWS_SPEF=$(call views_spef,SS) \
	  /usr/bin/time -f "views sdc $* %e s %M kB" $(VIEWS_RUN) -log $(VIEWS)/sdc_$*.log flow/views.tcl

# GDS
$(VIEWS)/$(DESIGN_TOP).gds: $(VIEWS_GDS)
	cp $< $@

views: $(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP)_pg.v $(VIEWS_MODELS) $(VIEWS_SDCS) \
       $(if $(filter 1,$(VIEWS_EXTRACT)),$(VIEWS_SPEF_FILES)) $(if $(VIEWS_GDS),$(VIEWS)/$(DESIGN_TOP).gds)
	@ls -l $^

# VIEW LOADING
# Each view is loaded once, in a session of its own, in the tool an integrator
# would use. A load fails on an error, on an object that a view names and the
# netlist lacks, or when it does not reach its own PASS line.
VIEWS_CHECK       ?= $(B)/views_check
VIEWS_CHECK_LOADS ?= abstract gds $(foreach c,$(VIEWS_CORNERS),model_$(c)) netlist_logical netlist_power \
                     $(foreach m,$(VIEWS_MODES),sdc_$(m)) $(foreach c,$(VIEWS_CORNERS),spef_$(c))
VIEWS_COMPARE_CORNERS ?= $(VIEWS_CORNERS)
VIEWS_COMPARE_LOAD    ?= 20
export VIEWS_COMPARE_LOAD
VIEWS_CHECK_RUN = env FLOW_THREADS=1 VIEWS_DIR=$(VIEWS) VIEWS_CHECK_DIR=$(VIEWS_CHECK) VIEWS_DB=$(VIEWS_DB) \
                  $(OPENROAD) -no_init -no_splash -threads 1 -exit

.PHONY: views-check views-check-bad views-compare views-compare-bad model-table clock-table

views_check_corner = $(or $(firstword $(filter $(VIEWS_CORNERS),$(subst _, ,$(1)))),$(LIB_CORNER))

define views_check_load
$(VIEWS_CHECK)/$(1).pass: FORCE
	@mkdir -p $(VIEWS_CHECK)
	@rm -f $$@
	-@$(if $(filter gds,$(1)),$(PYTHON_EXE) flow/views_gds.py $(VIEWS) $(DESIGN_TOP) > $(VIEWS_CHECK)/$(1).log 2>&1,\
	  VIEWS_CHECK_LOAD=$(1) STD_LIBS="$(call views_libs,$(call views_check_corner,$(1)),$(STD_LIBS))" \
	  CLOCK_LIBS="$(call views_libs,$(call views_check_corner,$(1)),$(CLOCK_LIBS))" \
	  $(VIEWS_CHECK_RUN) flow/views_check.tcl > $(VIEWS_CHECK)/$(1).log 2>&1)
	@if grep -qE '^\[ERROR|^Error|not found' $(VIEWS_CHECK)/$(1).log || ! grep -q '^VIEWS CHECK $(1) PASS' $(VIEWS_CHECK)/$(1).log; then \
	  grep -E '^\[ERROR|^Error|not found|^VIEWS CHECK' $(VIEWS_CHECK)/$(1).log | head -5; \
	  echo "VIEWS CHECK $(1) FAIL (see $(VIEWS_CHECK)/$(1).log)"; exit 1; fi
	@grep '^VIEWS CHECK $(1) PASS' $(VIEWS_CHECK)/$(1).log
	@touch $$@
endef
VIEWS_FLAT_LOADS := $(foreach c,$(VIEWS_COMPARE_CORNERS),flat_$(c) flat_$(c)_$(VIEWS_COMPARE_LOAD))
$(foreach l,$(VIEWS_CHECK_LOADS) $(VIEWS_FLAT_LOADS),$(eval $(call views_check_load,$(l))))

views-check: $(foreach l,$(VIEWS_CHECK_LOADS),$(VIEWS_CHECK)/$(l).pass)
	@echo "VIEWS CHECK PASS: $(words $(VIEWS_CHECK_LOADS)) loads of $(VIEWS)"

# A missing view, a mode SDC that names a missing port, a SPEF without the
# parasitics of its first net, an abstract whose VSS pin is renamed, an abstract
# shrunk below the GDS and an abstract without the rs_valid pin must each fail
# their load.
VIEWS_CHECK_BAD := $(VIEWS_CHECK)/bad
views-check-bad:
	@rm -rf $(VIEWS_CHECK_BAD) && mkdir -p $(VIEWS_CHECK_BAD)/views/sdc $(VIEWS_CHECK_BAD)/views/spef
	@for view in $(DESIGN_TOP).lef $(DESIGN_TOP).v $(DESIGN_TOP)_$(LIB_CORNER)_max.lib $(DESIGN_TOP)_$(LIB_CORNER)_min.lib; do \
	  ln -s $(abspath $(VIEWS))/$$view $(VIEWS_CHECK_BAD)/views/$$view; done
	@cp $(VIEWS)/sdc/func.sdc $(VIEWS_CHECK_BAD)/views/sdc/func.sdc
	@echo 'set_input_delay 100 -clock [get_clocks {rclk}] [get_ports {rs_missing}]' >> $(VIEWS_CHECK_BAD)/views/sdc/func.sdc
	@awk '/^\*D_NET/ { net++ } net != 1 { print }' $(VIEWS)/spef/$(LIB_CORNER).spef > $(VIEWS_CHECK_BAD)/views/spef/$(LIB_CORNER).spef
	@status=0; \
	for load in sdc_func model_$(FAST_CORNER) spef_$(LIB_CORNER); do \
	  if $(MAKE) --no-print-directory VIEWS=$(VIEWS_CHECK_BAD)/views VIEWS_CHECK=$(VIEWS_CHECK_BAD)/check \
	      $(VIEWS_CHECK_BAD)/check/$$load.pass > $(VIEWS_CHECK_BAD)/$$load.log 2>&1; then \
	    echo "VIEWS CHECK BAD INPUT FAIL: $$load accepted"; status=1; \
	  else grep -hE "not found|missing|no parasitics" $(VIEWS_CHECK_BAD)/$$load.log | head -1; fi; \
	done; \
	grep -q "rs_missing' not found" $(VIEWS_CHECK_BAD)/sdc_func.log || { echo "VIEWS CHECK BAD INPUT FAIL: port not named"; status=1; }; \
	grep -q "$(DESIGN_TOP)_$(FAST_CORNER)_max.lib is missing" $(VIEWS_CHECK_BAD)/model_$(FAST_CORNER).log || { echo "VIEWS CHECK BAD INPUT FAIL: view not named"; status=1; }; \
	grep -q "drivers with loads and no parasitics" $(VIEWS_CHECK_BAD)/spef_$(LIB_CORNER).log || { echo "VIEWS CHECK BAD INPUT FAIL: net not named"; status=1; }; \
	for case in abstract gds model_$(LIB_CORNER); do \
	  rm -rf $(VIEWS_CHECK_BAD)/$$case && mkdir -p $(VIEWS_CHECK_BAD)/$$case/views; \
	  for view in $(DESIGN_TOP).gds $(DESIGN_TOP)_$(LIB_CORNER)_max.lib $(DESIGN_TOP)_$(LIB_CORNER)_min.lib; do \
	    ln -s $(abspath $(VIEWS))/$$view $(VIEWS_CHECK_BAD)/$$case/views/$$view; done; \
	done; \
	sed 's/^\( *\)PIN VSS$$/\1PIN GND/; s/^\( *\)END VSS$$/\1END GND/' $(VIEWS)/$(DESIGN_TOP).lef \
	  > $(VIEWS_CHECK_BAD)/abstract/views/$(DESIGN_TOP).lef; \
	sed 's/^\( *SIZE \)[0-9.]* BY/\1100 BY/' $(VIEWS)/$(DESIGN_TOP).lef > $(VIEWS_CHECK_BAD)/gds/views/$(DESIGN_TOP).lef; \
	awk '/^ *PIN rs_valid$$/ { skip = 1 } !skip { print } /^ *END rs_valid$$/ { skip = 0 }' $(VIEWS)/$(DESIGN_TOP).lef \
	  > $(VIEWS_CHECK_BAD)/model_$(LIB_CORNER)/views/$(DESIGN_TOP).lef; \
	for case in abstract gds model_$(LIB_CORNER); do \
	  if $(MAKE) --no-print-directory VIEWS=$(VIEWS_CHECK_BAD)/$$case/views VIEWS_CHECK=$(VIEWS_CHECK_BAD)/$$case/check \
	      $(VIEWS_CHECK_BAD)/$$case/check/$$case.pass > $(VIEWS_CHECK_BAD)/$$case.log 2>&1; then \
	    echo "VIEWS CHECK BAD INPUT FAIL: $$case accepted"; status=1; \
	  else grep -hE "^Error|FAIL:" $(VIEWS_CHECK_BAD)/$$case.log | head -1; fi; \
	done; \
	grep -q "not VDD and VSS" $(VIEWS_CHECK_BAD)/abstract.log || { echo "VIEWS CHECK BAD INPUT FAIL: supply not named"; status=1; }; \
	grep -q "outside the abstract" $(VIEWS_CHECK_BAD)/gds.log || { echo "VIEWS CHECK BAD INPUT FAIL: outline not caught"; status=1; }; \
	grep -q "without an abstract pin in $(DESIGN_TOP)_$(LIB_CORNER)_max: rs_valid" $(VIEWS_CHECK_BAD)/model_$(LIB_CORNER).log || { echo "VIEWS CHECK BAD INPUT FAIL: pin not named"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "VIEWS CHECK BAD INPUT PASS: missing port, missing view, missing net, renamed supply, shrunk outline and missing pin rejected"; fi; \
	exit $$status

# MODEL AGAINST FLAT TIMING
# Every port arc of the late and early models of each corner against flat
# timing of the layout on the same extraction, one corner per session, at the
# SDC's 4 fF and again with VIEWS_COMPARE_LOAD on every output, flat in a
# session of its own. The target fails on an arc where the late model is
# earlier or the early model later than flat timing at either load, and on an
# arc that only one side has.
views-compare: $(VIEWS_LIB_DIR)/.done $(foreach c,$(VIEWS_COMPARE_CORNERS),$(VIEWS_CHECK)/model_$(c).pass) \
               $(foreach l,$(VIEWS_FLAT_LOADS),$(VIEWS_CHECK)/$(l).pass)
	@python3 scripts/model_compare.py $(VIEWS_CHECK) --corners $(VIEWS_COMPARE_CORNERS) --load $(VIEWS_COMPARE_LOAD) \
	  > $(VIEWS_CHECK)/compare.txt; \
	status=$$?; cat $(VIEWS_CHECK)/compare.txt; exit $$status

# The table that the integration notes include, from the tables of the last
# views-compare at both loads (make model-table RUN=flow6).
MODEL_TABLE ?= doc/model_compare.rst
model-table:
	@test -n "$(RUN)" || { echo "model-table: name the run whose layout was compared, as in RUN=flow6"; exit 1; }
	python3 scripts/model_compare.py $(VIEWS_CHECK) --corners $(VIEWS_COMPARE_CORNERS) --load $(VIEWS_COMPARE_LOAD) \
	  --table $(MODEL_TABLE) --run $(RUN)

# The comparison must reject the model that write_timing_model gives alone,
# read as both the late and the early model of the slow corner, naming the
# earliest arc of cb_valid; a late model whose setup arc at rs_valid (rise) is
# 1 ps short, naming that arc alone; and a late model whose cb_valid (rise)
# delay is flattened to its value at the SDC load, exact at 4 fF and early at
# the second load, naming that arc at the second load alone. All three reuse
# the flat tables of the slow corner from the last views-compare.
VIEWS_COMPARE_BAD := $(VIEWS_CHECK)/compare_bad
VIEWS_BAD_LIB = $(VIEWS_COMPARE_BAD)/$(1)/views/$(DESIGN_TOP)_$(LIB_CORNER)_$(2).lib
VIEWS_BAD_FLAT := ports_flat_$(LIB_CORNER).tsv ports_flat_$(LIB_CORNER)_$(VIEWS_COMPARE_LOAD).tsv
views-compare-bad:
	@for table in $(VIEWS_BAD_FLAT); do \
	  test -s $(VIEWS_CHECK)/$$table -a $(VIEWS_CHECK)/$$(basename $$table .tsv | sed 's/^ports_//').pass -nt $(VIEWS_DB) \
	  || { echo "VIEWS COMPARE BAD INPUT FAIL: no flat table $$table of $(VIEWS_DB); run make views-compare first"; exit 1; }; \
	done
	@rm -rf $(VIEWS_COMPARE_BAD)
	@for case in frame shifted flattened; do \
	  mkdir -p $(VIEWS_COMPARE_BAD)/$$case/views $(VIEWS_COMPARE_BAD)/$$case/check; \
	  ln -s $(abspath $(VIEWS))/$(DESIGN_TOP).lef $(VIEWS_COMPARE_BAD)/$$case/views/$(DESIGN_TOP).lef; \
	  for table in $(VIEWS_BAD_FLAT); do cp $(VIEWS_CHECK)/$$table $(VIEWS_COMPARE_BAD)/$$case/check/; done; \
	done
	@for bound in max min; do \
	  sed 's/^library ($(DESIGN_TOP)_$(LIB_CORNER))/library ($(DESIGN_TOP)_$(LIB_CORNER)_'$$bound')/' \
	    $(VIEWS)/model/$(DESIGN_TOP)_$(LIB_CORNER).lib > $(call VIEWS_BAD_LIB,frame,$$bound); \
	done
	@cp $(VIEWS)/$(DESIGN_TOP)_$(LIB_CORNER)_min.lib $(call VIEWS_BAD_LIB,shifted,min)
	@awk '/^ *pin\(/ { port = ($$0 ~ /"rs_valid"/) } \
	  port && /timing_type : setup_rising/ { setup = 1 } \
	  port && setup && /rise_constraint/ { rise = 1 } \
	  rise && /values\(/ { match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2) - 1; \
	    sub(/"[^"]*"/, "\"" sprintf("%.4f", value) "\""); setup = rise = 0; shifted++ } \
	  { print } END { if (shifted != 1) exit 1 }' \
	  $(VIEWS)/$(DESIGN_TOP)_$(LIB_CORNER)_max.lib > $(call VIEWS_BAD_LIB,shifted,max) \
	  || { echo "VIEWS COMPARE BAD INPUT FAIL: no setup arc at rs_valid to shift"; exit 1; }
	@cp $(VIEWS)/$(DESIGN_TOP)_$(LIB_CORNER)_min.lib $(call VIEWS_BAD_LIB,flattened,min)
	@value=$$(awk -F '\t' '$$2 == "cb_valid" && $$3 == "cclk" && $$4 == "latest" && $$5 == "rise" { print $$7 }' \
	  $(VIEWS_CHECK)/ports_flat_$(LIB_CORNER).tsv); \
	awk -v value="$$value" '/^ *pin\(/ { port = ($$0 ~ /"cb_valid"/) } \
	  port && /related_pin : "cclk"/ { clock = 1 } \
	  port && clock && /cell_rise\(/ { rise = 1 } \
	  rise && /values\(/ { match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), points, ","); \
	    line = value; for (i = 2; i <= count; i++) line = line ", " value; \
	    sub(/"[^"]*"/, "\"" line "\""); clock = rise = 0; flattened++ } \
	  { print } END { if (value == "" || flattened != 1) exit 1 }' \
	  $(VIEWS)/$(DESIGN_TOP)_$(LIB_CORNER)_max.lib > $(call VIEWS_BAD_LIB,flattened,max) \
	  || { echo "VIEWS COMPARE BAD INPUT FAIL: no latest rise delay of cb_valid to flatten"; exit 1; }
	@status=0; \
	for case in frame shifted flattened; do \
	  $(MAKE) --no-print-directory VIEWS=$(VIEWS_COMPARE_BAD)/$$case/views VIEWS_CHECK=$(VIEWS_COMPARE_BAD)/$$case/check \
	    $(VIEWS_COMPARE_BAD)/$$case/check/model_$(LIB_CORNER).pass > $(VIEWS_COMPARE_BAD)/$$case.log 2>&1 \
	    || { echo "VIEWS COMPARE BAD INPUT FAIL: the $$case model did not load"; status=1; continue; }; \
	  if python3 scripts/model_compare.py $(VIEWS_COMPARE_BAD)/$$case/check --corners $(LIB_CORNER) \
	      --load $(VIEWS_COMPARE_LOAD) > $(VIEWS_COMPARE_BAD)/$$case.txt 2>&1; then \
	    echo "VIEWS COMPARE BAD INPUT FAIL: the $$case model was accepted"; status=1; \
	  else grep -E "^MODEL COMPARE FAIL" $(VIEWS_COMPARE_BAD)/$$case.txt; fi; \
	done; \
	grep -q "^MODEL UNSAFE $(LIB_CORNER) cb_valid cclk earliest" $(VIEWS_COMPARE_BAD)/frame.txt \
	  || { echo "VIEWS COMPARE BAD INPUT FAIL: the earliest arc of cb_valid not named"; status=1; }; \
	test "$$(grep -c '^MODEL UNSAFE' $(VIEWS_COMPARE_BAD)/shifted.txt)" = 1 \
	  && grep -q "^MODEL UNSAFE $(LIB_CORNER) rs_valid rclk setup rise:" $(VIEWS_COMPARE_BAD)/shifted.txt \
	  || { echo "VIEWS COMPARE BAD INPUT FAIL: the shifted arc not named alone"; status=1; }; \
	test "$$(grep -c '^MODEL UNSAFE' $(VIEWS_COMPARE_BAD)/flattened.txt)" = 1 \
	  && grep -q "^MODEL UNSAFE $(LIB_CORNER) cb_valid cclk latest rise at $(VIEWS_COMPARE_LOAD) fF:" $(VIEWS_COMPARE_BAD)/flattened.txt \
	  || { echo "VIEWS COMPARE BAD INPUT FAIL: the flattened arc not named alone at $(VIEWS_COMPARE_LOAD) fF"; status=1; }; \
	if [ $$status -eq 0 ]; then \
	  echo "frame: $$(grep -c '^MODEL UNSAFE' $(VIEWS_COMPARE_BAD)/frame.txt) unsafe arcs, among them"; \
	  grep -h "^MODEL UNSAFE $(LIB_CORNER) cb_valid cclk earliest" $(VIEWS_COMPARE_BAD)/frame.txt; \
	  echo "shifted:"; grep -h "^MODEL UNSAFE" $(VIEWS_COMPARE_BAD)/shifted.txt; \
	  echo "flattened:"; grep -h "^MODEL UNSAFE" $(VIEWS_COMPARE_BAD)/flattened.txt; \
	  echo "VIEWS COMPARE BAD INPUT PASS: the frame model, the shifted setup arc and the flattened load slope rejected"; fi; \
	exit $$status

# CLOCK TABLE
# The table that the integration notes include, from the own clock check's tables
# of the run that RUN names (make clock-table RUN=flow5).
CLOCK_TABLE ?= doc/clock_table.rst
clock-table:
	@test -n "$(RUN)" || { echo "clock-table: name the run whose tables are read, as in RUN=flow5"; exit 1; }
	python3 scripts/clock_table.py $(OWN)/clock --run $(RUN) --out $(CLOCK_TABLE)
