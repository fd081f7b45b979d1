ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(ROOT)/flow
ECO_NAME ?= tap_clip
BUILD ?= $(ROOT)/build/eco/$(ECO_NAME)
include $(FLOW_DIR)/settings.mk
export ROOT FLOW_DIR BUILD
export TMPDIR = /tmp

PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
OPENROAD = taskset -c $(CPUS) openroad -threads $(THREADS) -no_init -exit
OPENROAD_PYTHON = taskset -c $(CPUS) openroad -no_init -exit -python
RELEASE_FLOW = $(ROOT)/build/flow
SRC = $(BUILD)/src
DESIGN = $(ROOT)/eco/$(ECO_NAME)/design.json
PATCH = $(ROOT)/eco/$(ECO_NAME)/$(ECO_NAME).patch

# stages follow the content of their sources, as in the flow
HASH := $(BUILD)/hash
hash = $(patsubst $(ROOT)/%,$(HASH)/%.md5,$(1))

$(HASH)/%.md5: $(ROOT)/% FORCE
	@mkdir -p $(dir $@)
	@md5sum < $< | cmp -s - $@ 2>/dev/null || md5sum < $< > $@

.PHONY: FORCE source synth patch place hook route final
FORCE:
.PRECIOUS: $(HASH)/%.md5

run = mkdir -p $(BUILD)/logs $(BUILD)/reports && \
  ( $(1) > $(BUILD)/logs/$(2).log 2>&1 || (tail -30 $(BUILD)/logs/$(2).log; exit 1) )

# the patched RTL and benches, in a copy of the tree
source: $(SRC)/patched
synth: $(BUILD)/synth/1_synth.v
patch: $(BUILD)/1_patch.odb
place: $(BUILD)/2_place.odb
hook: $(BUILD)/3_hook.odb

$(SRC)/patched: $(call hash,$(PATCH) $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv $(ROOT)/tests/unit/*/* $(ROOT)/model/*.py))
	rm -rf $(SRC)
	mkdir -p $(SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/tests $(ROOT)/sim $(ROOT)/model $(SRC)
	patch -s -p1 -d $(SRC) < $(PATCH)
	touch $@

# release 1.0's database, built when the build folder lacks it
$(RELEASE_FLOW)/final.odb:
	$(MAKE) -f $(FLOW_DIR)/Makefile final

# the patched RTL through release 1.0's synthesis script and settings
$(BUILD)/synth/1_synth.v: $(SRC)/patched $(call hash,$(DESIGN))
	$(MAKE) -f $(FLOW_DIR)/Makefile BUILD=$(BUILD)/synth DESIGN_JSON=$(DESIGN) synth

LIBERTY = $(BUILD)/synth/lib/*.lib $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# new and changed registers' cones copied in, dead gates swept, fill taken out
$(BUILD)/1_patch.odb: $(RELEASE_FLOW)/final.odb $(BUILD)/synth/1_synth.v $(call hash,$(ROOT)/eco/functional_patch.py $(ROOT)/eco/netlist.py)
	$(call run,$(OPENROAD_PYTHON) $(ROOT)/eco/functional_patch.py --start $(RELEASE_FLOW)/final.odb \
	  --old $(RELEASE_FLOW)/1_synth.v --new $(BUILD)/synth/1_synth.v --liberty $(LIBERTY) \
	  --fill $(FILL_CELLS) --output $@ --report $(BUILD)/reports/patch.json \
	  --nets $(BUILD)/reports/patch_nets.txt,1_patch)
	tail -1 $(BUILD)/logs/1_patch.log

# new cells into free sites next to their loads, every other cell held
$(BUILD)/2_place.odb: $(BUILD)/1_patch.odb $(call hash,$(ROOT)/eco/place.tcl)
	$(call run,ECO_IN=$< ECO_PATCH=$(BUILD)/reports/patch.json \
	  ECO_PLACE_REPORT=$(BUILD)/reports/place.txt ECO_OUT=$@ $(OPENROAD) $(ROOT)/eco/place.tcl,2_place)
	grep "^placed" $(BUILD)/logs/2_place.log

# clock pins to the nearest leaf of their gated branch, and the new flops into
# the chains
$(BUILD)/3_hook.odb: $(BUILD)/2_place.odb $(call hash,$(ROOT)/eco/hook.py)
	cp $(BUILD)/reports/patch_nets.txt $(BUILD)/reports/route_nets.txt
	$(call run,$(OPENROAD_PYTHON) $(ROOT)/eco/hook.py --input $< --patch $(BUILD)/reports/patch.json \
	  --sink-limit $(CLONE_MAX_SINKS) --output $@ --nets $(BUILD)/reports/route_nets.txt \
	  --report $(BUILD)/reports/hook.txt,3_hook)
	cat $(BUILD)/reports/hook.txt


# only the new and changed nets are routed, with every other wire held. New cells
# sit in sites that fill had taken, under wires of their neighbours, so the held
# nets whose wires meet a new cell's pins are released and routed again too.
export ECO_RELEASE_LIMIT ?= 200

$(BUILD)/9_route.odb: $(BUILD)/3_hook.odb $(call hash,$(wildcard $(ROOT)/eco/route_*))
	$(call run,ECO_ODB=$< ECO_NETS=$(BUILD)/reports/route_nets.txt ECO_OUT=$@ ECO_WORK=$(BUILD)/route \
	  ECO_REPORT=$(BUILD)/reports/route.txt tclsh $(ROOT)/eco/route_held.tcl,9_route)
	cat $(BUILD)/reports/route.txt

$(BUILD)/9_route.spef: $(BUILD)/9_route.odb $(call hash,$(ROOT)/eco/extract.tcl)
	$(call run,$(OPENROAD) $(ROOT)/eco/extract.tcl,9_extract)
	cat $(BUILD)/reports/route_summary.txt

# the routed block judged in both corners, and repaired by flavour swaps that move
# no wire, then filled, written and extracted last, all by release 1.0's scripts
$(BUILD)/10_eco.odb: $(BUILD)/9_route.odb $(BUILD)/9_route.spef $(call hash,$(FLOW_DIR)/eco.tcl)
	$(call run,$(OPENROAD) $(FLOW_DIR)/eco.tcl,10_eco)
	grep "^flavour ECO" $(BUILD)/logs/10_eco.log

$(BUILD)/final.odb: $(BUILD)/10_eco.odb $(call hash,$(FLOW_DIR)/final.tcl)
	$(call run,$(OPENROAD) $(FLOW_DIR)/final.tcl,11_final)
	cat $(BUILD)/reports/final_summary.txt

$(BUILD)/final.gds: $(BUILD)/final.odb $(call hash,$(FLOW_DIR)/stream.py)
	$(call run,taskset -c $(CPUS) $(PYTHON_EXE) $(FLOW_DIR)/stream.py,12_stream)

route: $(BUILD)/9_route.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds

# both modes at SS, TT and FF on the final database, one session each
MODE_REPORTS = $(foreach mode,func shift,$(BUILD)/reports/final_$(mode)_summary.txt)
mode-reports: $(MODE_REPORTS)

$(BUILD)/reports/final_%_summary.txt: $(BUILD)/final.odb $(call hash,$(FLOW_DIR)/mode_reports.tcl)
	$(call run,STAGE=final STAGE_DB=final.odb STAGE_SPEF=final.spef MODE=$* $(OPENROAD) $(FLOW_DIR)/mode_reports.tcl,mode_final_$*)
	cat $@
