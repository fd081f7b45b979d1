ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(ROOT)/flow
BUILD ?= $(ROOT)/build/flow
include $(FLOW_DIR)/settings.mk
export ROOT FLOW_DIR BUILD
export TMPDIR = /tmp

PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
OPENROAD = taskset -c $(CPUS) openroad -threads $(THREADS) -no_init -exit
REPORT_CPUS ?= $(CPUS)
REPORT_OPENROAD = taskset -c $(REPORT_CPUS) openroad -threads 2 -no_init -exit
OPENROAD_PYTHON = taskset -c $(CPUS) openroad -threads $(THREADS) -no_init -exit -python
YOSYS = taskset -c $(CPUS) yosys

RTL := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
SDC := $(FLOW_DIR)/flow.sdc $(ROOT)/constraints/func.sdc
SETTINGS := $(FLOW_DIR)/settings.mk $(FLOW_DIR)/libraries.tcl
CELL_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(BUILD)/lib/$(group).lib)

# stages follow the content of their sources, not their dates: each source has a
# checksum file in the build folder, rewritten only when the content changes, so
# a fresh checkout over a kept build folder redoes only what changed
HASH := $(BUILD)/hash
hash = $(patsubst $(ROOT)/%,$(HASH)/%.md5,$(1))

$(HASH)/%.md5: $(ROOT)/% FORCE
	@mkdir -p $(dir $@)
	@md5sum < $< | cmp -s - $@ 2>/dev/null || md5sum < $< > $@

FORCE:

# run a stage, keep its log, and show the end of it on failure
run = mkdir -p $(BUILD)/logs $(BUILD)/reports && \
  ( $(1) > $(BUILD)/logs/$(2).log 2>&1 || (tail -30 $(BUILD)/logs/$(2).log; exit 1) )

# the checksum files are kept between runs
.PRECIOUS: $(HASH)/%.md5

.PHONY: FORCE mode-reports synth floorplan scan place stitch detail cts grt route eco final views picture check check-fails clean

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
stitch: $(BUILD)/5_stitch.odb
detail: $(BUILD)/6_detail.odb
cts: $(BUILD)/7_cts.odb
grt: $(BUILD)/8_grt.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/10_eco.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds

# continuous integration stops after global placement and cloning
place: $(BUILD)/4_place.odb $(BUILD)/reports/checks_func.txt $(BUILD)/reports/checks_shift.txt

# yosys and abc read plain Liberty, so the compressed views are unpacked here
$(BUILD)/lib/%.lib:
	mkdir -p $(BUILD)/lib
	zcat -f $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$*_$(SYNTH_VT)VT_$(SYNTH_CORNER)_nldm_2*.lib* > $@

$(BUILD)/1_synth.v: $(call hash,$(RTL)) $(call hash,$(DESIGN_JSON)) $(call hash,$(FLOW_DIR)/synth.tcl) $(call hash,$(FLOW_DIR)/settings.mk) $(CELL_LIBS)
	$(call run,$(YOSYS) -c $(FLOW_DIR)/synth.tcl,1_synth)
	grep -A3 "cells$$" $(BUILD)/reports/synth_stat.txt | head -1

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(call hash,$(FLOW_DIR)/floorplan.tcl) $(call hash,$(SETTINGS)) $(call hash,$(SDC))
	$(call run,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl,2_floorplan)
	cat $(BUILD)/reports/floorplan.txt

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb $(call hash,$(FLOW_DIR)/scan_replace.tcl)
	$(call run,$(OPENROAD) $(FLOW_DIR)/scan_replace.tcl,3_scan)

$(BUILD)/4_1_global.odb: $(BUILD)/3_scan.odb $(call hash,$(FLOW_DIR)/place.tcl) $(call hash,$(SETTINGS)) $(call hash,$(SDC))
	$(call run,$(OPENROAD) $(FLOW_DIR)/place.tcl,4_1_global)

$(BUILD)/4_place.odb: $(BUILD)/4_1_global.odb $(call hash,$(FLOW_DIR)/clone.tcl) $(call hash,$(FLOW_DIR)/sinks.tcl)
	$(call run,$(OPENROAD) $(FLOW_DIR)/clone.tcl,4_2_clone)

$(BUILD)/reports/checks_%.txt: $(BUILD)/4_place.odb $(call hash,$(FLOW_DIR)/checks.tcl) $(HASH)/constraints/%.sdc.md5
	$(call run,MODE=$* $(OPENROAD) $(FLOW_DIR)/checks.tcl,checks_$*)
	@if grep -E "WARNING STA-[0-9]+\].*not found" $(BUILD)/logs/checks_$*.log; then \
	  echo "constraints/$*.sdc names objects that do not exist"; exit 1; fi
	cat $@

$(BUILD)/5_stitch.odb: $(BUILD)/4_place.odb $(call hash,$(FLOW_DIR)/stitch.tcl)
	$(call run,$(OPENROAD) $(FLOW_DIR)/stitch.tcl,5_stitch)

$(BUILD)/6_detail.odb: $(BUILD)/5_stitch.odb $(call hash,$(FLOW_DIR)/detail.tcl) $(call hash,$(FLOW_DIR)/stage_slack.tcl) $(call hash,$(FLOW_DIR)/slvt_swap.tcl) $(call hash,$(FLOW_DIR)/sinks.tcl)
	$(call run,$(OPENROAD) $(FLOW_DIR)/detail.tcl,6_detail)
	cat $(BUILD)/reports/place_summary.txt

TIMING_SCRIPTS := $(SETTINGS) $(SDC) $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/stage_slack.tcl $(FLOW_DIR)/sinks.tcl

# the tree, then its repair in a session of its own (flow/cts.tcl says why), so
# that a change to the repair restarts from the tree
$(BUILD)/7_cts_tree.odb: $(BUILD)/6_detail.odb $(call hash,$(FLOW_DIR)/cts.tcl) $(call hash,$(TIMING_SCRIPTS))
	$(call run,$(OPENROAD) $(FLOW_DIR)/cts.tcl,7_cts_tree)

$(BUILD)/7_cts.odb: $(BUILD)/7_cts_tree.odb $(call hash,$(FLOW_DIR)/cts_repair.tcl) $(call hash,$(FLOW_DIR)/port_registers.tcl) $(call hash,$(FLOW_DIR)/sram_hold.tcl) $(call hash,$(TIMING_SCRIPTS))
	$(call run,$(OPENROAD) $(FLOW_DIR)/cts_repair.tcl,7_cts)
	cat $(BUILD)/reports/cts_summary.txt

$(BUILD)/8_grt.odb: $(BUILD)/7_cts.odb $(call hash,$(FLOW_DIR)/grt.tcl) $(call hash,$(FLOW_DIR)/sram_hold.tcl) $(call hash,$(TIMING_SCRIPTS))
	$(call run,$(OPENROAD) $(FLOW_DIR)/grt.tcl,8_grt)
	cat $(BUILD)/reports/grt_summary.txt

$(BUILD)/9_route.odb: $(BUILD)/8_grt.odb $(call hash,$(FLOW_DIR)/route.tcl) $(call hash,$(TIMING_SCRIPTS))
	$(call run,THREADS=$(ROUTE_THREADS) taskset -c $(ROUTE_CPUS) openroad -threads $(ROUTE_THREADS) -no_init -exit $(FLOW_DIR)/route.tcl,9_route)
	cat $(BUILD)/reports/route_summary.txt

# flavour swaps, then hold buffers and setup sizing with the changed nets routed
# again where the swaps leave misses (flow/eco_route.tcl, which also writes
# 10_eco.spef)
$(BUILD)/10_eco.odb: $(BUILD)/9_route.odb $(call hash,$(FLOW_DIR)/eco.tcl) $(call hash,$(FLOW_DIR)/port_registers.tcl) $(call hash,$(FLOW_DIR)/eco_hold.tcl) $(call hash,$(FLOW_DIR)/eco_hold_buffers.tcl) $(call hash,$(FLOW_DIR)/eco_route.tcl) $(call hash,$(FLOW_DIR)/sram_hold.tcl) $(call hash,$(TIMING_SCRIPTS))
	$(call run,$(OPENROAD) $(FLOW_DIR)/eco.tcl,10_eco)
	$(call run,$(OPENROAD) $(FLOW_DIR)/eco_hold.tcl,10_eco_hold)
	grep "^hold" $(BUILD)/logs/10_eco_hold.log
	$(call run,$(OPENROAD) $(FLOW_DIR)/eco_hold_buffers.tcl,10_eco_hold_buffers)
	grep "^hold" $(BUILD)/logs/10_eco_hold_buffers.log
	$(call run,THREADS=$(ROUTE_THREADS) taskset -c $(ROUTE_CPUS) openroad -threads $(ROUTE_THREADS) -no_init -exit $(FLOW_DIR)/eco_route.tcl,10_eco_route)
	grep -E "^(after|routed ECO|no hold)" $(BUILD)/logs/10_eco_route.log
	cat $(BUILD)/reports/eco_summary.txt

$(BUILD)/final.odb: $(BUILD)/10_eco.odb $(call hash,$(FLOW_DIR)/final.tcl) $(call hash,$(TIMING_SCRIPTS))
	$(call run,$(OPENROAD) $(FLOW_DIR)/final.tcl,11_final)
	cat $(BUILD)/reports/final_summary.txt

$(BUILD)/final.gds: $(BUILD)/final.odb $(call hash,$(FLOW_DIR)/stream.py)
	$(call run,taskset -c $(CPUS) $(PYTHON_EXE) $(FLOW_DIR)/stream.py,12_stream)

# both modes at SS, TT and FF after each stage from the tree on, in sessions of
# their own beside the flow (make -j)
MODE_STAGES := cts:7_cts.odb: grt:8_grt.odb: route:9_route.odb:9_route.spef eco:10_eco.odb:10_eco.spef final:final.odb:final.spef
MODE_REPORTS := $(foreach entry,$(MODE_STAGES),$(foreach mode,func shift,$(BUILD)/reports/$(word 1,$(subst :, ,$(entry)))_$(mode)_summary.txt))

mode-reports: $(MODE_REPORTS)

define mode_report_rule
$(BUILD)/reports/$(1)_%_summary.txt: $(BUILD)/$(2) $(call hash,$(FLOW_DIR)/mode_reports.tcl) $(HASH)/constraints/%.sdc.md5
	$$(call run,STAGE=$(1) STAGE_DB=$(2) STAGE_SPEF=$(3) MODE=$$* $(REPORT_OPENROAD) $(FLOW_DIR)/mode_reports.tcl,mode_$(1)_$$*)
	cat $$@
endef
$(foreach entry,$(MODE_STAGES),$(eval $(call mode_report_rule,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),$(word 3,$(subst :, ,$(entry))))))

# timing views for integration, one session a corner
views: $(BUILD)/auburn_pte_SS.lib $(BUILD)/auburn_pte_FF.lib

$(BUILD)/auburn_pte_%.lib: $(BUILD)/final.odb $(call hash,$(FLOW_DIR)/views.tcl) $(call hash,$(SETTINGS)) $(call hash,$(ROOT)/constraints/func.sdc)
	$(call run,CORNER=$* $(OPENROAD) $(FLOW_DIR)/views.tcl,13_views_$*)

# the placed cells by unit, with the SRAMs and pins, for the documents; the
# units are found in OpenROAD and drawn by KLayout, which OpenROAD's Python lacks
PICTURE ?= $(ROOT)/runs/layout.png

picture: $(BUILD)/final.odb $(FLOW_DIR)/picture.py
	$(OPENROAD_PYTHON) $(FLOW_DIR)/picture.py collect $(BUILD)/final.odb $(BUILD)/picture.json
	QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) $(PYTHON_EXE) $(FLOW_DIR)/picture.py draw $(BUILD)/picture.json $(PICTURE)

# floorplan and scan targets on the stitched placement; CI checks 5_stitch, which
# holds the chains but has not been through detailed placement
CHECK_STAGE ?= 6_detail

check: $(BUILD)/$(CHECK_STAGE).odb
	$(OPENROAD_PYTHON) $(FLOW_DIR)/check_floorplan.py --settings $(FLOW_DIR)/settings.mk \
	  --scan $(BUILD)/3_scan.odb --placed $(BUILD)/$(CHECK_STAGE).odb

# the check must fail on a database with one macro flipped
check-fails: $(BUILD)/$(CHECK_STAGE).odb
	$(OPENROAD_PYTHON) $(FLOW_DIR)/flip_macro.py $(BUILD)/$(CHECK_STAGE).odb $(BUILD)/flipped.odb u_tap_ram
	@if $(OPENROAD_PYTHON) $(FLOW_DIR)/check_floorplan.py --settings $(FLOW_DIR)/settings.mk \
	  --scan $(BUILD)/3_scan.odb --placed $(BUILD)/flipped.odb; then \
	  echo "the floorplan check passed a flipped macro"; exit 1; fi
	@echo "the floorplan check rejected the flipped macro as it should"

clean:
	rm -rf $(BUILD)
