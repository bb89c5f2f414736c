# Unit testbench of rcd_viterbi: make -C tests/unit/vd [run | CONFIG]
SHELL := /bin/bash
ROOT  := $(abspath ../../..)
RTL   ?= $(ROOT)/rtl
MODELS ?= $(ROOT)/tb/models/fakeram7_128x64.v $(ROOT)/tb/models/fakeram7_64x28.v
BUILD ?= $(ROOT)/build/vd/bench

SOURCES := \
  $(RTL)/rcd_pkg.sv \
  $(RTL)/rcd_clock_gate.sv \
  $(ROOT)/tests/unit/vd/icg_model.v \
  $(MODELS) \
  $(RTL)/rcd_sram_128x64.sv \
  $(RTL)/rcd_sram_64x28.sv \
  $(RTL)/rcd_vd_targets.sv \
  $(RTL)/rcd_vd_bmu.sv \
  $(RTL)/rcd_vd_butterfly.sv \
  $(RTL)/rcd_vd_acs.sv \
  $(RTL)/rcd_vd_survivor.sv \
  $(RTL)/rcd_vd_traceback.sv \
  $(RTL)/rcd_vd_reversal.sv \
  $(RTL)/rcd_viterbi.sv \
  $(ROOT)/tests/unit/vd/vd_tb.sv

# Configurations: name, STATES, TA_PATH
CONFIGS := normal16 normal8 ta16 ta8
normal16_PARAMS := -GSTATES=16 -GTA_PATH=0
normal8_PARAMS  := -GSTATES=8 -GTA_PATH=0
ta16_PARAMS     := -GSTATES=16 -GTA_PATH=1
ta8_PARAMS      := -GSTATES=8 -GTA_PATH=1

# Runs of every configuration
RUNS := \
  "+seed=1" \
  "+seed=2 +gaps=0 +long_gaps=0" \
  "+seed=3 +gaps=80" \
  "+seed=4 +erase=1" \
  "+seed=5 +erase=1 +gaps=0 +long_gaps=0" \
  "+seed=6 +mid_reset=1" \
  "+seed=7 +noise=6" \
  "+seed=8 +noise=10 +erase=1"

.PHONY: run $(CONFIGS) bad bad-reset bad-faults kit-read model magnitude
run: $(CONFIGS) model magnitude

$(BUILD)/%/vd_tb: $(SOURCES)
	mkdir -p $(BUILD)/$*
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD -Wno-LATCH \
	  --top-module vd_tb $($*_PARAMS) $(SOURCES) -Mdir $(BUILD)/$* -o vd_tb

$(CONFIGS): %: $(BUILD)/%/vd_tb
	@set -e; for args in $(RUNS); do \
	  $(BUILD)/$*/vd_tb $$args > $(BUILD)/$*/last.log; \
	  grep -q "^BENCH PASS" $(BUILD)/$*/last.log || { cat $(BUILD)/$*/last.log; exit 1; }; \
	  echo "$* $$args: $$(grep -h 'beats checked' $(BUILD)/$*/last.log | tr '\n' ' ')PASS"; \
	done

# Noisy runs against the reference model: name, STATES, TA_PATH, noise, seed
MODEL_RUNS := normal16:16:0:10:11 normal16:16:0:14:12 normal8:8:0:10:13 normal8:8:0:14:14 \
              ta16:16:1:8:15 ta16:16:1:12:16 ta8:8:1:6:17 ta8:8:1:10:18

model: $(foreach c,$(CONFIGS),$(BUILD)/$(c)/vd_tb)
	@mkdir -p $(BUILD)/vectors
	@set -e; for r in $(MODEL_RUNS); do \
	  IFS=: read cfg states ta noise seed <<< "$$r"; \
	  vec=$(BUILD)/vectors/$$cfg-$$noise-$$seed; \
	  python3 gen_vectors.py --states $$states --ta $$ta --noise $$noise --seed $$seed --out $$vec > $$vec.gen; \
	  $(BUILD)/$$cfg/vd_tb +seed=$$seed +vectors=$$vec > $$vec.log; \
	  grep -q "^BENCH PASS" $$vec.log || { cat $$vec.log; exit 1; }; \
	  echo "$$cfg noise $$noise seed $$seed: $$(cat $$vec.gen), $$(grep -h 'compared with the model' $$vec.log) PASS"; \
	done

# The error magnitude of the BMU for every 9-bit sample and ideal value and both silent
# values, against the release 1.1 form and the integer definition
MAGNITUDE_SOURCES := $(RTL)/rcd_pkg.sv $(RTL)/rcd_vd_bmu.sv $(ROOT)/tests/unit/vd/magnitude_tb.sv

$(BUILD)/magnitude/magnitude_tb: $(MAGNITUDE_SOURCES)
	mkdir -p $(BUILD)/magnitude
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD \
	  --top-module magnitude_tb $(MAGNITUDE_SOURCES) -Mdir $(BUILD)/magnitude -o magnitude_tb

magnitude: $(BUILD)/magnitude/magnitude_tb
	@$(BUILD)/magnitude/magnitude_tb > $(BUILD)/magnitude/last.log
	@grep -q "^BENCH PASS" $(BUILD)/magnitude/last.log || { cat $(BUILD)/magnitude/last.log; exit 1; }
	@echo "$$(grep -h 'cases checked' $(BUILD)/magnitude/last.log) PASS"

# A wrong target table must make the bench fail.
bad: $(BUILD)/normal16/vd_tb
	! $(BUILD)/normal16/vd_tb +seed=1 +bad_table=1 | tee $(BUILD)/normal16/bad.log | grep "^BENCH PASS"
	grep "^BENCH FAIL" $(BUILD)/normal16/bad.log

# PLANTED FAULTS
# file @ text @ replacement @ bench @ run: the run passes on the RTL and fails with the fault.
# Faults in the copy registers move metrics by a little, so the noisy model runs catch them.
VECTORS := $(BUILD)/vectors
FAULTS := \
  "rcd_vd_traceback.sv@assign read_period  = beat_q[0][9:8];@assign read_period  = beat_q[1][9:8];@normal16@+seed=2 +gaps=0 +long_gaps=0" \
  "rcd_vd_traceback.sv@first_q       <= (beat_q[0][7:0] == 8'd0);@first_q       <= (beat_q[1][7:0] == 8'd0);@ta8@+seed=1" \
  "rcd_vd_bmu.sv@f_lane0_copy_q[c]  <= lane0;@f_lane0_copy_q[c]  <= (c == 3) ? lane0 ^ 9'd4 : lane0;@normal16@+seed=11 +vectors=$(VECTORS)/normal16-10-11" \
  "rcd_vd_bmu.sv@f_silent_copy_q[c] <= silent;@f_silent_copy_q[c] <= silent & (c != 2);@normal16@+seed=11 +vectors=$(VECTORS)/normal16-10-11" \
  "rcd_vd_bmu.sv@else if (magnitude > 10'(rcd_pkg::ERR_SAT))@else if (magnitude > 10'(rcd_pkg::ERR_SAT + 1))@ta8@+seed=1" \
  "rcd_vd_bmu.sv@else if (magnitude > 10'(rcd_pkg::ERR_SAT))@else if (magnitude > 10'(rcd_pkg::ERR_SAT + 1))@magnitude@" \
  "rcd_vd_butterfly.sv@pm_copy_q <= {pm_next, pm_next};@pm_copy_q <= {pm_next ^ 56'd32, pm_next};@ta8@+seed=18 +vectors=$(VECTORS)/ta8-10-18" \
  "rcd_vd_butterfly.sv@pm_copy_q <= {pm_next, pm_next};@pm_copy_q <= {pm_next, pm_next | 56'h2000};@normal16@+seed=1" \
  "rcd_vd_butterfly.sv@pm_copy_q <= '0;@pm_copy_q[0] <= '0;@ta8@+seed=6 +mid_reset=1"

PLANT := import sys; path, text, replacement = sys.argv[1:]; source = open(path).read(); \
  found = source.count(text) == 1; found and open(path, "w").write(source.replace(text, replacement)); \
  sys.exit(0 if found else 1)

bad-faults: model $(BUILD)/magnitude/magnitude_tb
	@failed=0; n=0; for entry in $(FAULTS); do \
	  n=$$((n + 1)); \
	  IFS=@ read -r file text replacement bench args <<< "$$entry"; \
	  binary=$$bench/vd_tb; \
	  if [ $$bench = magnitude ]; then binary=magnitude/magnitude_tb; fi; \
	  dir=$(BUILD)/faults/$$n; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  cp -r $(RTL) $$dir/rtl; \
	  if ! python3 -c '$(PLANT)' $$dir/rtl/$$file "$$text" "$$replacement"; then \
	    echo "FAIL  fault $$n: text not found once in $$file: $$text"; failed=1; continue; \
	  fi; \
	  if ! $(MAKE) --no-print-directory RTL=$$dir/rtl BUILD=$$dir $$dir/$$binary > $$dir/build.log 2>&1; then \
	    echo "FAIL  fault $$n: build failed, see $$dir/build.log"; failed=1; continue; \
	  fi; \
	  $(BUILD)/$$binary $$args > $$dir/clean.log; \
	  $$dir/$$binary $$args > $$dir/fault.log; \
	  if ! grep -q "^BENCH PASS" $$dir/clean.log; then \
	    echo "FAIL  fault $$n: $$bench $$args fails without the fault"; failed=1; \
	  elif grep -q "^BENCH PASS" $$dir/fault.log || ! grep -q "^BENCH FAIL" $$dir/fault.log; then \
	    echo "FAIL  fault $$n in $$file: $$replacement, not caught by $$bench $$args"; failed=1; \
	  else \
	    echo "ok    fault $$n in $$file: $$replacement, caught by $$bench $$args: $$(grep -m1 '^BENCH FAIL' $$dir/fault.log)"; \
	  fi; \
	done; \
	exit $$failed

# The metric clock gate without its reset term must fail the mid-reset run.
bad-reset:
	rm -rf $(BUILD)/bad-reset
	mkdir -p $(BUILD)/bad-reset
	cp -r $(RTL) $(BUILD)/bad-reset/rtl
	sed -i 's/(bm_valid | ~rst_n)/(bm_valid)/' $(BUILD)/bad-reset/rtl/rcd_vd_acs.sv
	grep -q '(bm_valid),' $(BUILD)/bad-reset/rtl/rcd_vd_acs.sv
	$(MAKE) RTL=$(BUILD)/bad-reset/rtl BUILD=$(BUILD)/bad-reset $(BUILD)/bad-reset/ta8/vd_tb
	! $(BUILD)/bad-reset/ta8/vd_tb +seed=6 +mid_reset=1 | tee $(BUILD)/bad-reset/bad.log | grep "^BENCH PASS"
	grep "^BENCH FAIL" $(BUILD)/bad-reset/bad.log

# The macros under the kit's read rule, where a word is good only in the cycle after
# its read. This fails today: the reversal takes each word on for four beats from the
# macro's output.
kit-read:
	$(MAKE) BUILD=$(BUILD)/kit-read MODELS="$(abspath fakeram7_128x64_strict.v fakeram7_64x28_strict.v)" normal16 ta8
