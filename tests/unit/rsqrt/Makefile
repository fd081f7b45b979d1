ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/num/rsqrt_bench
VECTORS ?= $(ROOT)/build/num/rsqrt_vectors.hex
PER_POSITION ?= 200
CPUS ?= 0-1

SOURCES := $(ROOT)/rtl/pte_pkg.sv $(ROOT)/rtl/pte_clock_gate.sv $(ROOT)/rtl/pte_rsqrt.sv $(ROOT)/sim/ICGx2_ASAP7_75t_L.v pte_rsqrt_tb.sv

.PHONY: run timing clean

run: $(BUILD)/Vpte_rsqrt_tb $(ROOT)/build/num/rsqrt_vectors.hex
	taskset -c $(CPUS) $(BUILD)/Vpte_rsqrt_tb +vectors=$(VECTORS) | tee $(BUILD)/run.log
	grep -q '^BENCH PASS' $(BUILD)/run.log

$(ROOT)/build/num/rsqrt_vectors.hex: vectors.py $(ROOT)/model/pte_model.py
	mkdir -p $(dir $@)
	python3 vectors.py $@ $(PER_POSITION)

$(BUILD)/Vpte_rsqrt_tb: $(SOURCES)
	mkdir -p $(BUILD)
	taskset -c $(CPUS) verilator --binary --timing -j 2 -Wno-fatal -Wno-LATCH --top-module pte_rsqrt_tb -Mdir $(BUILD) $(SOURCES)

# per-stage setup slack of the unit alone, LVT at the slow corner
TIMING := $(ROOT)/build/num/timing
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

timing:
	mkdir -p $(TIMING)/lib
	for group in AO INVBUF OA SIMPLE SEQ; do zcat -f $(NLDM)/asap7sc7p5t_$${group}_LVT_SS_nldm_2*.lib* > $(TIMING)/lib/$$group.lib; done
	ROOT=$(ROOT) TIMING_DIR=$(TIMING) TMPDIR=/tmp taskset -c $(CPUS) yosys -q -c synth.tcl > $(TIMING)/synth.log
	grep -A1 "cells$$" $(TIMING)/synth_stat.txt | head -1
	TIMING_DIR=$(TIMING) taskset -c $(CPUS) sta -no_splash -exit sta.tcl | tee $(TIMING)/sta.log | grep -E "^stage"

clean:
	rm -rf $(BUILD) $(ROOT)/build/num/rsqrt_vectors.hex
