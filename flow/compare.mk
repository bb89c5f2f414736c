# RELEASE 2.1 AGAINST 2.0
# No rule here builds a layout. The files are named by path, so that a comparison
# never starts a stage of either release.
COMPARE_DIR      ?= build/r2.1/compare
COMPARE_THREADS  ?= 2
COMPARE_GDS_OLD  ?= $(B)/7_eco.gds
COMPARE_GDS_NEW  ?= build/r2.1/flow/8_spares.gds
COMPARE_LEF_OLD  ?= $(B)/views/$(DESIGN_TOP).lef
COMPARE_LEF_NEW  ?= build/r2.1/flow/views/$(DESIGN_TOP).lef

.PHONY: r2.1-gds-compare r2.1-gds-compare-bad r2.1-lef-compare r2.1-lef-compare-bad

# GDS
# Base layers are every ASAP7 layer below M1: well, fin, gate, dummy, gate cut,
# active, the N and P selects, the local interconnects LIG and LISD, V0, the trench
# SDT, the threshold layers SLVT, LVT and SRAMVT, the SRAMDRC marker, the cell
# boundary, and P_SUB, which holds only substrate pin labels. A metal-only ECO
# reconnects the spares from M1 up, so no shape below M1 may change.
COMPARE_BASE_LAYERS := 1 2 3 7 8 10 11 12 13 16 17 18 88 97 98 99 100 110
GDS_COMPARE = $(PYTHON_EXE) scripts/gds_compare.py --top $(DESIGN_TOP) --threads $(COMPARE_THREADS) \
              --layer-names $(PLATFORM_DIR)/KLayout/asap7.lyp --base-layers '$(COMPARE_BASE_LAYERS)'

r2.1-gds-compare:
	@mkdir -p $(COMPARE_DIR)
	@status=0; /usr/bin/time -f "gds compare %e s %M kB" \
	  $(GDS_COMPARE) $(COMPARE_GDS_OLD) $(COMPARE_GDS_NEW) > $(COMPARE_DIR)/gds.txt || status=$$?; \
	grep -v -e ' same$$' -e '^GDS_INST ' -e '^GDS_CELL ' $(COMPARE_DIR)/gds.txt; \
	if [ $$status -ne 0 ]; then echo "GDS COMPARE FAIL: see $(COMPARE_DIR)/gds.txt"; exit 1; fi
	@echo "GDS COMPARE PASS: no base layer or placed cell differs ($(COMPARE_DIR)/gds.txt)"

# The 2.0 layout before and after its timing ECO, which added and resized cells,
# must be rejected.
COMPARE_BAD_GDS_OLD ?= $(B)/6_final.gds
COMPARE_BAD_GDS_NEW ?= $(B)/7_eco.gds

r2.1-gds-compare-bad:
	@mkdir -p $(COMPARE_DIR)
	@status=0; /usr/bin/time -f "gds compare bad %e s %M kB" \
	  $(GDS_COMPARE) $(COMPARE_BAD_GDS_OLD) $(COMPARE_BAD_GDS_NEW) > $(COMPARE_DIR)/gds_bad.txt || status=$$?; \
	grep -e '^GDS_INSTANCES ' -e '^GDS_DIFFERS ' -e '^GDS_BASE ' -e '^GDS_ERROR ' $(COMPARE_DIR)/gds_bad.txt; \
	if [ $$status -ne 1 ]; then echo "GDS COMPARE BAD INPUT FAIL: exit status $$status, not 1"; exit 1; fi
	@echo "GDS COMPARE BAD INPUT PASS: rejected"

# LEF
# A difference in the abstract does not stop the build, since an explained one is
# allowed. Only a file that cannot be read does.
r2.1-lef-compare:
	@mkdir -p $(COMPARE_DIR)
	@status=0; $(PYTHON_EXE) scripts/lef_compare.py $(COMPARE_LEF_OLD) $(COMPARE_LEF_NEW) \
	  > $(COMPARE_DIR)/lef.txt || status=$$?; \
	cat $(COMPARE_DIR)/lef.txt; \
	if [ $$status -gt 1 ]; then echo "LEF COMPARE FAIL: exit status $$status"; exit 1; fi

# One pin rectangle moved up by 1 um must be found.
r2.1-lef-compare-bad:
	@mkdir -p $(COMPARE_DIR)
	awk '/^ *PIN / { pin = 1 } pin && !moved && $$1 == "RECT" { $$3 += 1; $$5 += 1; moved = 1 } { print }' \
	  $(COMPARE_LEF_OLD) > $(COMPARE_DIR)/lef_bad.lef
	@status=0; $(PYTHON_EXE) scripts/lef_compare.py $(COMPARE_LEF_OLD) $(COMPARE_DIR)/lef_bad.lef \
	  > $(COMPARE_DIR)/lef_bad.txt || status=$$?; \
	cat $(COMPARE_DIR)/lef_bad.txt; \
	if [ $$status -ne 1 ]; then echo "LEF COMPARE BAD INPUT FAIL: exit status $$status, not 1"; exit 1; fi; \
	grep -q '^LEF_DIFF pin .* added RECT' $(COMPARE_DIR)/lef_bad.txt || { echo "LEF COMPARE BAD INPUT FAIL: moved rectangle not named"; exit 1; }
	@echo "LEF COMPARE BAD INPUT PASS: rejected"
