ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/core/engine_tb
CASES ?= $(basename $(basename $(notdir $(wildcard $(ROOT)/tests/cases/*.cfg.hex))))
SHELL := /bin/bash

RTL := pte_pkg.sv pte_clock_gate.sv pte_multiplier.sv pte_sram_256x64.sv pte_sram_256x128.sv pte_sram_256x32.sv \
       pte_round_bias.sv pte_round_shift.sv pte_narrow.sv pte_lane.sv pte_lane_array.sv \
       pte_broadcast.sv pte_row_operands.sv pte_adder_tree.sv pte_back_accumulator.sv \
       pte_scaler.sv pte_quantizer.sv pte_expander.sv pte_expander_unit.sv pte_corr_front.sv pte_solver.sv \
       pte_rsqrt.sv pte_engine.sv
SIM := ICGx2_ASAP7_75t_L.v fakeram_256x64.v fakeram_256x128.v fakeram7_256x32.v

# a job that ends in a pivot failure or completes, then a full solve
SEQUENCES := fail_silent_pair0:white_port0 fail_silent_pair2:crosstalk_gain fail_floor_pair3_copy:white_port2 \
             saturate_lags_16_blocks:ar2_pair0 white_port0:white_port2

# every flop and memory starts from random contents, and so does the reset for two cycles
RANDOM := +verilator+rand+reset+2 +random_reset_start

.PHONY: all build clean

all: build
	@cd $(ROOT) && failed=0; seed=1; \
	python3 tests/unit/engine/expander_vectors.py $(BUILD)/expander_vectors.hex > /dev/null; \
	$(BUILD)/expander/Vpte_expander_tb +vectors=$(BUILD)/expander_vectors.hex > $(BUILD)/expander.log 2>&1; \
	grep "^BENCH" $(BUILD)/expander.log | tail -n 1; \
	grep -q "^BENCH PASS" $(BUILD)/expander.log || failed=1; \
	for name in $(CASES); do \
	  fail=$$(printf %d 0x$$(sed -n 7p tests/cases/$$name.cfg.hex)); \
	  outcome=$$(printf %d 0x$$(sed -n 6p tests/cases/$$name.cfg.hex)); \
	  if [ $$outcome -eq 1 ]; then \
	    cycles=$$(python3 model/schedule.py --total --fail-column $$fail); \
	  else \
	    cycles=$$(python3 model/schedule.py --total); \
	  fi; \
	  seed=$$((seed + 1)); \
	  $(BUILD)/Vpte_engine_tb +case=tests/cases/$$name +cycles=$$cycles $(RANDOM) +verilator+seed+$$seed \
	    > $(BUILD)/$$name.log 2>&1; \
	  grep "^BENCH" $(BUILD)/$$name.log | tail -n 4; \
	  grep -q "^BENCH PASS" $(BUILD)/$$name.log || failed=1; \
	done; \
	full=$$(python3 model/schedule.py --total); \
	for abort_at in 100 900 2000; do \
	  $(BUILD)/Vpte_engine_tb +case=tests/cases/white_port2 +cycles=$$full \
	    +abort_at=$$abort_at $(RANDOM) +verilator+seed+$$abort_at > $(BUILD)/abort_$$abort_at.log 2>&1; \
	  echo "abort at $$abort_at: $$(grep '^BENCH' $(BUILD)/abort_$$abort_at.log | tail -n 1)"; \
	  grep -q "^BENCH PASS" $(BUILD)/abort_$$abort_at.log || failed=1; \
	done; \
	$(BUILD)/Vpte_engine_tb +case=tests/cases/white_port0 +cycles=$$full \
	  +abort_correlation_at=700 $(RANDOM) +verilator+seed+700 > $(BUILD)/abort_correlation.log 2>&1; \
	echo "abort in correlation: $$(grep '^BENCH' $(BUILD)/abort_correlation.log | tail -n 1)"; \
	grep -q "^BENCH PASS" $(BUILD)/abort_correlation.log || failed=1; \
	$(BUILD)/Vpte_engine_tb +case=tests/cases/white_port0 +cycles=$$full \
	  +verilator+rand+reset+1 +random_reset_start > $(BUILD)/all_ones.log 2>&1; \
	echo "from all ones: $$(grep '^BENCH' $(BUILD)/all_ones.log | tail -n 1)"; \
	grep -q "^BENCH PASS" $(BUILD)/all_ones.log || failed=1; \
	for pair in $(SEQUENCES); do \
	  before=$${pair%%:*}; after=$${pair##*:}; \
	  fail=$$(printf %d 0x$$(sed -n 7p tests/cases/$$before.cfg.hex)); \
	  outcome=$$(printf %d 0x$$(sed -n 6p tests/cases/$$before.cfg.hex)); \
	  if [ $$outcome -eq 1 ]; then \
	    before_cycles=$$(python3 model/schedule.py --total --fail-column $$fail); \
	  else \
	    before_cycles=$$full; \
	  fi; \
	  seed=$$((seed + 1)); \
	  $(BUILD)/Vpte_engine_tb +before=tests/cases/$$before +before_cycles=$$before_cycles \
	    +case=tests/cases/$$after +cycles=$$full $(RANDOM) +verilator+seed+$$seed > $(BUILD)/$${before}_then_$$after.log 2>&1; \
	  echo "$$before, then $$after: $$(grep '^BENCH' $(BUILD)/$${before}_then_$$after.log | tail -n 1)"; \
	  grep -q "^BENCH PASS" $(BUILD)/$${before}_then_$$after.log || failed=1; \
	done; \
	exit $$failed

build:
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module pte_engine_tb -Mdir $(BUILD) \
	  $(addprefix rtl/,$(RTL)) $(addprefix sim/,$(SIM)) tests/unit/engine/pte_engine_tb.sv > $(BUILD)/build.log 2>&1 \
	  || (tail -n 30 $(BUILD)/build.log; exit 1)
	cd $(ROOT) && verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module pte_expander_tb -Mdir $(BUILD)/expander \
	  rtl/pte_expander.sv tests/unit/engine/pte_expander_tb.sv > $(BUILD)/expander_build.log 2>&1 \
	  || (tail -n 30 $(BUILD)/expander_build.log; exit 1)

clean:
	rm -rf $(BUILD)
