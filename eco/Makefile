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

# new cells into free sites next to their loads, every other cell held, and no
# new pin under a held wire
$(BUILD)/2_place.odb: $(BUILD)/1_patch.odb $(call hash,$(ROOT)/eco/place_sites.py $(ROOT)/eco/place.tcl)
	$(call run,$(OPENROAD_PYTHON) $(ROOT)/eco/place_sites.py --input $< --patch $(BUILD)/reports/patch.json \
	  --nets $(BUILD)/reports/patch_nets.txt --output $(BUILD)/2_sites.odb --report $(BUILD)/reports/place.txt,2_sites)
	$(call run,ECO_IN=$(BUILD)/2_sites.odb ECO_OUT=$@ $(OPENROAD) $(ROOT)/eco/place.tcl,2_place)
	head -8 $(BUILD)/reports/place.txt

# clock pins to the nearest leaf of their gated branch, and the new flops into
# the chains
$(BUILD)/3_hook.odb: $(BUILD)/2_place.odb $(call hash,$(ROOT)/eco/hook.py)
	cp $(BUILD)/reports/patch_nets.txt $(BUILD)/reports/route_nets.txt
	$(call run,$(OPENROAD_PYTHON) $(ROOT)/eco/hook.py --input $< --patch $(BUILD)/reports/patch.json \
	  --sink-limit $(CLONE_MAX_SINKS) --output $@ --nets $(BUILD)/reports/route_nets.txt \
	  --report $(BUILD)/reports/hook.txt,3_hook)
	cat $(BUILD)/reports/hook.txt


# a hold buffer on scan_in[7]'s path into its chain, placed by the same rules,
# then every new cell's pins checked against the wiring that stays
HOLD_CELL = eco_scan_in7_hold
hold: $(BUILD)/4_hold.odb

$(BUILD)/4_hold.odb: $(BUILD)/3_hook.odb $(call hash,$(ROOT)/eco/hold_cell.py $(ROOT)/eco/place_sites.py $(ROOT)/eco/place.tcl)
	$(call run,$(OPENROAD_PYTHON) $(ROOT)/eco/hold_cell.py --input $< --port 'scan_in[7]' --master BUFx2_ASAP7_75t_L \
	  --name $(HOLD_CELL) --output $(BUILD)/4_insert.odb --cells $(BUILD)/reports/hold_cells.txt \
	  --nets $(BUILD)/reports/route_nets.txt --report $(BUILD)/reports/hold.txt,4_insert)
	$(call run,$(OPENROAD_PYTHON) $(ROOT)/eco/place_sites.py --input $(BUILD)/4_insert.odb --patch $(BUILD)/reports/patch.json \
	  --cells $(BUILD)/reports/hold_cells.txt --nets $(BUILD)/reports/route_nets.txt --output $(BUILD)/4_sites.odb \
	  --report $(BUILD)/reports/hold_place.txt,4_sites)
	$(call run,ECO_IN=$(BUILD)/4_sites.odb ECO_OUT=$@ $(OPENROAD) $(ROOT)/eco/place.tcl,4_hold)
	$(call run,$(OPENROAD_PYTHON) $(ROOT)/eco/place_sites.py --check --input $@ --patch $(BUILD)/reports/patch.json \
	  --cells $(BUILD)/reports/hold_cells.txt --nets $(BUILD)/reports/route_nets.txt \
	  --report $(BUILD)/reports/place_check.txt,4_check)
	cat $(BUILD)/reports/hold.txt
	head -2 $(BUILD)/reports/place_check.txt

# the ECO area with the new cells marked
picture: $(BUILD)/reports/eco_area.png

$(BUILD)/reports/eco_area.png: $(BUILD)/5_flavour.odb $(call hash,$(ROOT)/eco/picture.py)
	$(OPENROAD_PYTHON) $(ROOT)/eco/picture.py collect $< $(BUILD)/reports/place.txt $(BUILD)/reports/hold_cells.txt $(BUILD)/reports/eco_area.json
	QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) $(PYTHON_EXE) $(ROOT)/eco/picture.py draw $(BUILD)/reports/eco_area.json $@

# new cells short of the setup margin at placement get their SLVT twins
export ECO_SETUP_MARGIN_PS ?= 88.8
flavour: $(BUILD)/5_flavour.odb

$(BUILD)/5_flavour.odb: $(BUILD)/4_hold.odb $(call hash,$(ROOT)/eco/flavour.tcl)
	$(call run,ECO_IN=$< ECO_PATCH=$(BUILD)/reports/patch.json ECO_CELLS=$(BUILD)/reports/hold_cells.txt \
	  ECO_FLAVOUR_REPORT=$(BUILD)/reports/flavour.txt ECO_OUT=$@ $(OPENROAD) $(ROOT)/eco/flavour.tcl,5_flavour)
	cat $(BUILD)/reports/flavour.txt

# every path through a new cell and every endpoint of release 1.0 at SS, on the
# synthesized netlist and on the placement that goes to routing. A failed report
# is renamed, so that the next make runs the check again.
.PHONY: synth-timing place-timing
synth-timing: $(BUILD)/reports/synth_timing.txt
place-timing: $(BUILD)/reports/place_timing.txt

$(BUILD)/reports/synth_timing.txt: $(BUILD)/1_patch.odb $(call hash,$(ROOT)/eco/place_timing.tcl $(ROOT)/constraints/func.sdc)
	$(call run,ECO_TIMING_STAGE=synth ECO_SYNTH_NETLIST=$(BUILD)/synth/1_synth.v \
	  ECO_BASE_NETLIST=$(RELEASE_FLOW)/1_synth.v ECO_PATCH=$(BUILD)/reports/patch.json \
	  ECO_TIMING_REPORT=$@ $(OPENROAD) $(ROOT)/eco/place_timing.tcl,synth_timing) || { mv -f $@ $@.failed; exit 1; }
	sed -n 2,13p $@

$(BUILD)/reports/place_timing.txt: $(BUILD)/5_flavour.odb $(call hash,$(ROOT)/eco/place_timing.tcl $(ROOT)/constraints/func.sdc)
	$(call run,ECO_TIMING_STAGE=place ECO_TIMING_DB=$< ECO_BASE_DB=$(RELEASE_FLOW)/final.odb \
	  ECO_PATCH=$(BUILD)/reports/patch.json ECO_CELLS=$(BUILD)/reports/hold_cells.txt \
	  ECO_TIMING_REPORT=$@ $(OPENROAD) $(ROOT)/eco/place_timing.tcl,place_timing) \
	  || { mv -f $@ $@.failed; exit 1; }
	sed -n 2,13p $@

# only the new and changed nets are routed, with every other wire held. New cells
# sit in sites that fill had taken, under wires of their neighbours, so the held
# nets whose wires meet a new cell's pins are released and routed again too.
export ECO_RELEASE_LIMIT ?= 200

# The router repeats exactly only at a fixed thread count, and the ECO's routing
# was run and recorded at eight. The memory ceiling leaves room for a second
# heavy job on the machine.
export ROUTE_THREADS = 8
export ROUTE_CPUS = 0-7
export ECO_MEMORY_LIMIT_GB ?= 34

$(BUILD)/9_route.odb: $(BUILD)/5_flavour.odb $(call hash,$(wildcard $(ROOT)/eco/route_*))
	$(call run,ECO_ODB=$< ECO_NETS=$(BUILD)/reports/route_nets.txt ECO_OUT=$@ ECO_WORK=$(BUILD)/route \
	  ECO_REPORT=$(BUILD)/reports/route.txt tclsh $(ROOT)/eco/route_held.tcl,9_route)
	cat $(BUILD)/reports/route.txt

$(BUILD)/9_route.spef: $(BUILD)/9_route.odb $(call hash,$(ROOT)/eco/extract.tcl)
	$(call run,$(OPENROAD) $(ROOT)/eco/extract.tcl,9_extract)
	cat $(BUILD)/reports/route_summary.txt

# scan inputs are held to the margin that release 1.0 gives scan_in[7] at the top
ECO_PORT_HOLD_PS ?= 1.6

# the routed block judged in both corners, and repaired by flavour swaps that move
# no wire, then filled, written and extracted last, all by release 1.0's scripts
$(BUILD)/10_eco.odb: $(BUILD)/9_route.odb $(BUILD)/9_route.spef $(call hash,$(FLOW_DIR)/eco.tcl $(ROOT)/eco/port_hold.tcl)
	$(call run,$(OPENROAD) $(FLOW_DIR)/eco.tcl,10_eco)
	grep "^flavour ECO" $(BUILD)/logs/10_eco.log
	$(call run,ECO_PORT_HOLD_PS=$(ECO_PORT_HOLD_PS) $(OPENROAD) $(ROOT)/eco/port_hold.tcl,10_port_hold)
	cat $(BUILD)/reports/port_hold.txt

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
