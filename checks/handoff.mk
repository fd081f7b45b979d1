BUILD ?= build/flow
ODB ?= $(BUILD)/final.odb
SPEF ?= $(BUILD)/final.spef
DEF ?= $(BUILD)/final.def
GDS ?= $(BUILD)/final.gds
HANDOFF ?= build/handoff
HANDOFF_REPORTS ?= $(HANDOFF)/reports
HANDOFF_FAILS ?= build/checks_handoff_fails
HANDOFF_CPUS ?= 10-11
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -threads $(HANDOFF_THREADS) -no_init -exit
PYTHON_EXE ?= $(PYTHON)

setting = $(shell sed -n 's/^export $(1) ?*= //p' flow/settings.mk)
HANDOFF_TOP := $(call setting,TOP)
HANDOFF_CORNERS = SS TT FF
HANDOFF_TIMING = $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)_$(corner)))

# the specification's limits, as layout.mk gives them
STAGE_BAND_PCT ?= $(LAYOUT_STAGE_BAND_PCT)
STAGE_NAMES ?= rsqrt_s1 rsqrt_s2 rsqrt_s3 rsqrt_s4 mul_s1 mul_s2
SINK_LIMIT ?= $(LAYOUT_SINK_LIMIT)

handoff_environment = ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP=$(HANDOFF_TOP) \
  THREADS=$(HANDOFF_THREADS) PLACE_VT="$(call setting,PLACE_VT)" ECO_VT=$(call setting,ECO_VT) \
  HANDOFF=$(HANDOFF) HANDOFF_ODB=$(ODB) HANDOFF_SPEF=$(SPEF)

# one session, its log kept and its end shown on failure, where its product is
# removed so that the next run redoes it
handoff_session = mkdir -p $(HANDOFF)/logs $(HANDOFF)/timing && \
  ( $(handoff_environment) $(1) > $(HANDOFF)/logs/$(2).log 2>&1 || \
    (tail -20 $(HANDOFF)/logs/$(2).log; rm -f $@; exit 1) )

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(HANDOFF_TOP),.gds .lef .v _pg.v _func.sdc _shift.sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).lib $(HANDOFF)/$(HANDOFF_TOP)_$(corner).spef) \
  $(foreach session,$(HANDOFF_TIMING),$(HANDOFF)/timing/$(session)_insertion.txt) \
  $(HANDOFF)/README

.PHONY: handoff handoff-views stage-balance stage-balance-fails lane-sinks lane-sinks-fails

# every view, then both reports, each run even when the other fails
handoff: handoff-views
	$(MAKE) -k stage-balance lane-sinks

handoff-views: $(HANDOFF_VIEWS)

# the streamed layout, checked to hold every component as an instance
$(HANDOFF)/$(HANDOFF_TOP).gds: $(GDS) $(DEF) flow/handoff_gds.py
	$(call handoff_session,taskset -c $(HANDOFF_CPUS) $(PYTHON_EXE) flow/handoff_gds.py $(GDS) $(DEF) $(HANDOFF_TOP) $@,gds)
	tail -1 $(HANDOFF)/logs/gds.log

$(HANDOFF)/$(HANDOFF_TOP).lef $(HANDOFF)/$(HANDOFF_TOP).v $(HANDOFF)/$(HANDOFF_TOP)_pg.v &: $(ODB) flow/handoff_abstract.tcl
	$(call handoff_session,FILL_CELLS="$(call setting,FILL_CELLS)" MAX_ROUTING_LAYER=$(call setting,MAX_ROUTING_LAYER) \
	  SUPPLY_PIN_LAYERS="$(call setting,SUPPLY_PIN_LAYERS)" $(HANDOFF_OPENROAD) flow/handoff_abstract.tcl,abstract)
	tail -1 $(HANDOFF)/logs/abstract.log

$(HANDOFF)/$(HANDOFF_TOP)_%.lib: $(ODB) $(SPEF) constraints/func.sdc flow/handoff_liberty.tcl flow/libraries.tcl
	$(call handoff_session,HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff_liberty.tcl,liberty_$*)

# the kit has one set of extraction rules, so every corner gets the same SPEF
$(HANDOFF)/$(HANDOFF_TOP)_%.spef: $(SPEF)
	cp $< $@

$(HANDOFF)/$(HANDOFF_TOP)_%.sdc: constraints/%.sdc
	cp $< $@

$(HANDOFF)/timing/%_insertion.txt: $(ODB) $(SPEF) constraints/func.sdc constraints/shift.sdc flow/handoff_timing.tcl flow/libraries.tcl
	$(call handoff_session,HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(HANDOFF_OPENROAD) flow/handoff_timing.tcl,timing_$*)

$(HANDOFF)/README: checks/handoff.mk $(ODB) $(SPEF)
	@mkdir -p $(HANDOFF)
	@printf '%s\n' \
	  "Hand-off views of $(HANDOFF_TOP), written from $(abspath $(ODB))." \
	  "" \
	  "$(HANDOFF_TOP).gds: layout with the cells kept as instances of the ASAP7 library cells; the SRAM cells (fakeram*) are empty, since the kit has no layout for them." \
	  "$(HANDOFF_TOP).lef: abstract with the size, the signal pins, obstructions on M1 to M7 and the supply pins on M8 and M9." \
	  "$(HANDOFF_TOP).v, $(HANDOFF_TOP)_pg.v: final netlist without supply pins and fill cells, and with both." \
	  "$(HANDOFF_TOP)_SS.lib, _TT.lib, _FF.lib: timing views of the functional mode, one corner a session." \
	  "$(HANDOFF_TOP)_SS.spef, _TT.spef, _FF.spef: one extraction with the kit's only set of rules ($(abspath $(SPEF))), copied under each corner's name." \
	  "$(HANDOFF_TOP)_func.sdc, _shift.sdc: the constraints of each mode as signed off; they source /opt/signoff/sdc.tcl for the port budgets." \
	  "$(HANDOFF_TOP)_func_written.sdc, _shift_written.sdc: the same as OpenSTA writes them back at SS, with the reference pins resolved." \
	  "timing/: setup and hold of each path group, every port, the clock gates and the clock insertion, per mode at SS and FF." \
	  "reports/: stage balance and lane array sinks." > $@

# stage balance and lane array sinks, each failing when its rule is broken
report_session = mkdir -p $(1)/logs && \
  $(handoff_environment) HANDOFF_REPORTS=$(1) STAGE_BAND_PCT=$(STAGE_BAND_PCT) STAGE_NAMES="$(STAGE_NAMES)" \
  SINK_LIMIT=$(SINK_LIMIT) LANE_ARRAY_PATTERNS="$(call setting,LANE_ARRAY_PATTERNS)" $(2) \
  $(HANDOFF_OPENROAD) checks/$(3).tcl > $(1)/logs/$(3).log 2>&1; \
  code=$$?; \
  grep -E "^(PASS|FAIL) " $(1)/logs/$(3).log || echo "FAIL $(3) stopped with status $$code, see $(1)/logs/$(3).log"

stage-balance:
	@$(call report_session,$(HANDOFF_REPORTS),,stage_balance); exit $$code

lane-sinks:
	@$(call report_session,$(HANDOFF_REPORTS),,lane_sinks); exit $$code

# each must fail once: a band of 0% with a stage that does not exist, and a
# limit of one sink
stage-balance-fails:
	@$(call report_session,$(HANDOFF_FAILS),STAGE_BAND_PCT=0 STAGE_NAMES="$(STAGE_NAMES) rsqrt_s9",stage_balance); \
	if [ $$code -eq 0 ] || ! grep -q "^FAIL .*outside the band.*not found: rsqrt_s9" $(HANDOFF_FAILS)/logs/stage_balance.log; then \
	  echo "the stage balance report passed a bad input"; exit 1; fi; \
	echo "the stage balance report failed on its bad input, as it should"

lane-sinks-fails:
	@$(call report_session,$(HANDOFF_FAILS),SINK_LIMIT=1,lane_sinks); \
	if [ $$code -eq 0 ] || ! grep -q "^FAIL " $(HANDOFF_FAILS)/logs/lane_sinks.log; then \
	  echo "the lane sink report passed a bad input"; exit 1; fi; \
	echo "the lane sink report failed on its bad input, as it should"
