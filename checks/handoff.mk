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

# every view, then the reports and checks, each run even when another fails
handoff: handoff-views
	$(MAKE) -k stage-balance lane-sinks handoff-strips clock-pin-slew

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

.PHONY: handoff-strips clock-pin-slew clock-pin-slew-fails

# every shape on the signal layers of the GDS and the DEF lies under an
# obstruction or a pin of the abstract. The same check must then fail on a copy
# of the abstract whose M5 obstruction starts at the core edge, 2.16 um up.
STRIP_LAYERS ?= M1 M2 M3 M4 M5 M6 M7
strips_check = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 taskset -c $(HANDOFF_CPUS) $(PYTHON_EXE) checks/handoff_strips.py \
  --layers "$(STRIP_LAYERS)" --report $(2) $(1) $(HANDOFF)/$(HANDOFF_TOP).gds $(DEF)

handoff-strips:
	@mkdir -p $(HANDOFF_REPORTS)/logs $(HANDOFF_FAILS)
	@$(call strips_check,$(HANDOFF)/$(HANDOFF_TOP).lef,$(HANDOFF_REPORTS)/strips.txt) \
	  > $(HANDOFF_REPORTS)/logs/strips.log 2>&1; \
	code=$$?; \
	grep -E "^(PASS|FAIL) " $(HANDOFF_REPORTS)/logs/strips.log || echo "FAIL handoff_strips stopped with status $$code, see $(HANDOFF_REPORTS)/logs/strips.log"; \
	awk '/^ *OBS/ {obs = 1} obs && /LAYER M5 / {layer = 1; print; next} layer && /RECT/ {$$3 = "2.16"; layer = 0} {print}' \
	  $(HANDOFF)/$(HANDOFF_TOP).lef > $(HANDOFF_FAILS)/strips_shrunk.lef; \
	$(call strips_check,$(HANDOFF_FAILS)/strips_shrunk.lef,$(HANDOFF_FAILS)/strips.txt) > $(HANDOFF_FAILS)/strips.log 2>&1; \
	if [ $$? -eq 0 ] || ! grep -q "^FAIL .* shapes on " $(HANDOFF_FAILS)/strips.log; then \
	  echo "the strip check passed a bad input"; exit 1; fi; \
	grep "^FAIL " $(HANDOFF_FAILS)/strips.log; \
	echo "the strip check failed on its bad input, as it should"; \
	exit $$code

# clock tree pin slew of the functional mode, one corner a session. Pins over
# the limit are listed at every corner, and only the kinds named here fail.
CLOCK_SLEW_PS ?= $(LAYOUT_CLOCK_SLEW_PS)
CLOCK_SLEW_JUDGED ?= register sram
clock_slew_session = mkdir -p $(1)/logs && \
  $(handoff_environment) $(4) HANDOFF_REPORTS=$(1) CLOCK_SLEW_CORNER=$(2) CLOCK_SLEW_PS=$(3) CLOCK_SLEW_JUDGED="$(CLOCK_SLEW_JUDGED)" \
  $(HANDOFF_OPENROAD) checks/clock_pin_slew.tcl > $(1)/logs/clock_pin_slew_$(2).log 2>&1; \
  code=$$?; \
  grep -E "^(PASS|FAIL) " $(1)/logs/clock_pin_slew_$(2).log || \
    echo "FAIL clock_pin_slew $(2) stopped with status $$code, see $(1)/logs/clock_pin_slew_$(2).log"

clock-pin-slew:
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(call clock_slew_session,$(HANDOFF_REPORTS),$$corner,$(CLOCK_SLEW_PS)); \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

# must fail twice: on a SPEF without the mgmt_clk net, whose worst pins would
# then read about 15 ps, and with a limit of 30 ps, under the register clock
# pins at TT (39.8 ps at worst in run 32, 47.4 ps in run 25)
clock-pin-slew-fails:
	@mkdir -p $(HANDOFF_FAILS)/no_mgmt_clk $(HANDOFF_FAILS)/limit_30
	@index=$$(sed -n 's/^\*\([0-9]*\) mgmt_clk$$/\1/p' $(SPEF)); \
	awk -v net="*D_NET *$$index " 'index($$0, net) == 1 {skip = 1} !skip {print} skip && /^\*END/ {skip = 0}' \
	  $(SPEF) > $(HANDOFF_FAILS)/no_mgmt_clk/no_mgmt_clk.spef; \
	$(call clock_slew_session,$(HANDOFF_FAILS)/no_mgmt_clk,TT,$(CLOCK_SLEW_PS),HANDOFF_SPEF=$(HANDOFF_FAILS)/no_mgmt_clk/no_mgmt_clk.spef); \
	if [ $$code -eq 0 ] || ! grep -q "^FAIL clock_pin_slew .* tree nets without parasitics: 1$$" $(HANDOFF_FAILS)/no_mgmt_clk/logs/clock_pin_slew_TT.log; then \
	  echo "the clock pin slew check passed a SPEF without the mgmt_clk net"; exit 1; fi; \
	rm $(HANDOFF_FAILS)/no_mgmt_clk/no_mgmt_clk.spef; \
	$(call clock_slew_session,$(HANDOFF_FAILS)/limit_30,TT,30); \
	if [ $$code -eq 0 ] || ! grep -q "^FAIL clock_pin_slew .* register pins over 30 ps: " $(HANDOFF_FAILS)/limit_30/logs/clock_pin_slew_TT.log; then \
	  echo "the clock pin slew check passed a limit of 30 ps"; exit 1; fi; \
	echo "the clock pin slew check failed on both bad inputs, as it should"
