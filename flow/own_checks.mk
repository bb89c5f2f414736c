# OWN CHECKS
# make -k own-checks runs every check and its bad input even where one fails.
OWN               ?= build/own
OWN_BUILD         ?= build/flow
OWN_LAYOUT_DB     ?= $(OWN_BUILD)/6_final.odb
# The final netlist is written with the final database, which the simulation
# targets therefore wait for.
OWN_SCAN_NETLIST  ?= $(OWN_BUILD)/6_final.v
OWN_SCAN_CHAINS   ?= $(OWN_BUILD)/scan_chains.txt
OWN_FLOORPLAN_DB  ?= $(OWN_BUILD)/2_floorplan.odb
# The simulations come from the release's own tests.
OWN_TESTS         ?= tests
OWN_CLOCK_DB      ?= $(OWN_LAYOUT_DB)
# One CORNER.spef per corner, as the views target and signoff write them.
# Empty only for a trial on the placement estimate.
OWN_SPEF_DIR      ?= $(OWN_BUILD)/views/spef
OPENROAD          ?= openroad
OWN_MODES         := func shift capture
OWN_CORNERS       := SS TT FF
OWN_CLOCK_TABLES  := $(foreach m,$(OWN_MODES),$(foreach c,$(OWN_CORNERS),$(OWN)/clock/$(m)_$(c).tsv))

.PHONY: occ own-checks own-scan own-scan-bad own-occ own-occ-bad own-fourstate own-fourstate-bad \
        own-clock own-clock-bad own-vt own-vt-bad own-targets own-targets-bad FORCE
FORCE:

own-checks: own-scan own-scan-bad own-occ own-occ-bad own-fourstate own-fourstate-bad own-clock own-clock-bad own-vt own-vt-bad \
            own-targets own-targets-bad

# SCAN SHIFT
own-scan: $(OWN_LAYOUT_DB)
	SCAN_SHIFT_DIR=$(OWN)/scan/shift $(OWN_TESTS)/scan/run_shift.sh $(OWN_SCAN_NETLIST) $(OWN_SCAN_CHAINS)

own-scan-bad: $(OWN_LAYOUT_DB)
	SCAN_BAD_DIR=$(OWN)/scan/bad $(OWN_TESTS)/scan/run_bad_inputs.sh $(OWN_SCAN_NETLIST) $(OWN_SCAN_CHAINS)

# CLOCK CONTROLLERS
# The hand-off's controller simulation: 20 handoffs with one and with two pulses
# on the final netlist, then the bad inputs that it must reject.
occ: own-occ own-occ-bad

own-occ: $(OWN_LAYOUT_DB)
	OCC_DIR=$(OWN)/occ $(OWN_TESTS)/occ/run.sh $(OWN_SCAN_NETLIST)

own-occ-bad: $(OWN_LAYOUT_DB)
	OCC_DIR=$(OWN)/occ $(OWN_TESTS)/occ/run_bad_inputs.sh $(OWN_SCAN_NETLIST)

# FOUR-STATE RUN
own-fourstate: $(OWN_LAYOUT_DB)
	FOURSTATE_DIR=$(OWN)/fourstate $(OWN_TESTS)/fourstate/run.sh synth $(OWN_SCAN_NETLIST)

own-fourstate-bad:
	FOURSTATE_DIR=$(OWN)/fourstate $(OWN_TESTS)/fourstate/run.sh bad

# CLOCK TREE
# One session per mode and corner, as the corners must not share a timer. A
# table that cannot be written is left missing, and the checker fails on it.
define own_clock_table
$(OWN)/clock/$(1)_$(2).tsv: FORCE $(OWN_CLOCK_DB) $(if $(OWN_SPEF_DIR),$(OWN_SPEF_DIR)/$(2).spef)
	@mkdir -p $(OWN)/clock
	@rm -f $$@
	-CLOCK_ODB=$(OWN_CLOCK_DB) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) \
	  CLOCK_SPEF=$(if $(OWN_SPEF_DIR),$(OWN_SPEF_DIR)/$(2).spef) CLOCK_OUT=$$@ \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/clock_tree_report.tcl \
	  > $(OWN)/clock/$(1)_$(2).log 2>&1 || { tail -5 $(OWN)/clock/$(1)_$(2).log; rm -f $$@; }
	@grep -h "^CLOCK_TREE" $(OWN)/clock/$(1)_$(2).log || true
endef
$(foreach m,$(OWN_MODES),$(foreach c,$(OWN_CORNERS),$(eval $(call own_clock_table,$(m),$(c)))))

own-clock: $(OWN_CLOCK_TABLES)
	python3 scripts/check_clock_tree.py $(OWN)/clock

# A copy of the slow functional table with one rclk flop 100 ps late and a
# clock-path limit below the worst slew must fail on insertion, skew and slew.
own-clock-bad: $(OWN)/clock/func_SS.tsv
	@mkdir -p $(OWN)/clock_bad
	awk -F'\t' -v OFS='\t' '$$1 == "sink" && $$2 == "rclk" && !done { $$6 += 100; done = 1 } \
	  $$1 == "info" { print; print "limit", "clock_path_slew", 20; next } { print }' \
	  $< > $(OWN)/clock_bad/func_SS.tsv
	@if python3 scripts/check_clock_tree.py $(OWN)/clock_bad --modes func --corners SS \
	    > $(OWN)/clock_bad/check.log; then \
	  cat $(OWN)/clock_bad/check.log; echo "CLOCK BAD INPUT FAIL: accepted"; exit 1; fi
	@for miss in insertion skew "tree pins over"; do \
	  grep "^CLOCK rclk func SS" $(OWN)/clock_bad/check.log | grep -q "$$miss" \
	    || { cat $(OWN)/clock_bad/check.log; echo "CLOCK BAD INPUT FAIL: $$miss not caught"; exit 1; }; \
	done
	@echo "CLOCK BAD INPUT PASS: insertion, skew and slew caught"

# SLVT SHARE
$(OWN)/vt/cells.txt: $(OWN_LAYOUT_DB)
	@mkdir -p $(OWN)/vt
	python3 scripts/vt_share.py $(OWN_LAYOUT_DB) --list-out $@ --limit 100 > /dev/null

own-vt: $(OWN)/vt/cells.txt
	python3 scripts/vt_share.py $<

# The same cells with every second logic cell moved to SLVT must fail.
own-vt-bad: $(OWN)/vt/cells.txt
	awk '$$2 ~ /_ASAP7_75t_[LR]$$/ && $$2 !~ /^(TAPCELL|FILLER|DECAP)/ && n++ % 2 == 0 { sub(/_ASAP7_75t_[LR]$$/, "_ASAP7_75t_SL", $$2) } { print }' \
	  $< > $(OWN)/vt/cells_bad.txt
	@if python3 scripts/vt_share.py $(OWN)/vt/cells_bad.txt; then echo "VT BAD INPUT FAIL: accepted"; exit 1; fi
	@echo "VT BAD INPUT PASS: rejected"

# FLOORPLAN AND SCAN TARGETS
# The CI check of the placed design, run again on the final layout.
own-targets: $(OWN_LAYOUT_DB)
	$(OPENROAD) -python -no_splash scripts/check_targets.py --placed $(OWN_LAYOUT_DB) \
	  --floorplan $(OWN_FLOORPLAN_DB)

own-targets-bad: $(OWN_LAYOUT_DB)
	$(OPENROAD) -python -no_splash scripts/check_targets.py --placed $(OWN_LAYOUT_DB) \
	  --floorplan $(OWN_FLOORPLAN_DB) --self-test
