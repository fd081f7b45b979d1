POWER_BUILD ?= $(ROOT)/build/power
POWER_CPUS ?= 12-14
POWER_THREADS ?= 3
POWER_PLUSARGS ?= +test=workload +seed=1
SRAM_ESTIMATE_MW ?= 3
POWER_IDLE_CYCLES ?= 2000
POWER_STREAM_CASE ?= $(ROOT)/tests/cases/idle_stream.link.hex
STAGE_DB ?=
NETLIST ?=
SPEF ?=

POWER_DB := $(abspath $(STAGE_DB))
POWER_SPEF := $(if $(SPEF),$(abspath $(SPEF)))
POWER_NETLIST := $(if $(NETLIST),$(abspath $(NETLIST)),$(POWER_BUILD)/netlist.v)
POWER_STAMPS := $(POWER_BUILD)/inputs
POWER_NETLIST_INPUT := $(if $(NETLIST),$(POWER_STAMPS)/netlist.txt,$(POWER_NETLIST))
POWER_ACTIVITY := $(POWER_BUILD)/activity/activity.txt
POWER_IDLE := $(POWER_BUILD)/idle
POWER_STREAM := $(POWER_BUILD)/stream
POWER_FAILS := $(POWER_BUILD)/fails
POWER_BENCH := $(ROOT)/design.json $(ROOT)/tb/auburn_pte_tb.sv $(wildcard $(ROOT)/sim/*.v) \
  $(filter-out $(POWER_STREAM_CASE),$(wildcard $(ROOT)/tests/cases/*))
POWER_OPENROAD = THREADS=$(POWER_THREADS) taskset -c $(POWER_CPUS) openroad -threads $(POWER_THREADS) -no_init -exit

.PHONY: power-estimate power-activity power-idle power-stream power-checks-fails

# power of a stage's database on the workload run at TT, for example
#   make power-estimate STAGE_DB=build/flow/7_cts.odb POWER_BUILD=build/power_cts
# The netlist is written from the database unless NETLIST is given, and the
# parasitics are estimated from the placement unless SPEF is given.
power-estimate: $(POWER_BUILD)/power_summary.txt

power-activity: $(POWER_ACTIVITY)

# power of POWER_IDLE_CYCLES clk cycles with no job running, after the end of the
# same workload record, written to $(POWER_BUILD)/idle/power_summary.txt
power-idle: $(POWER_IDLE)/power_summary.txt

# the same stretch, in which the DSP streams the blocks of POWER_STREAM_CASE (one
# line per clk cycle) and the capture unit discards them, written to
# $(POWER_BUILD)/stream/power_summary.txt
power-stream: $(POWER_STREAM)/power_summary.txt

# The database, parasitics and a given netlist are read as they are and never
# rebuilt from here, even where the flow has a rule for them. Each has a stamp of
# its name, size and date instead, rewritten only when that changes.
stamp = @mkdir -p $(dir $@); \
  $(if $(1),ls -lL --time-style=full-iso $(1),echo none) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(POWER_STAMPS)/database.txt: FORCE
	@test -n "$(STAGE_DB)" || (echo "the power estimate needs STAGE_DB"; exit 1)
	$(call stamp,$(POWER_DB))

$(POWER_STAMPS)/parasitics.txt: FORCE
	$(call stamp,$(POWER_SPEF))

$(POWER_STAMPS)/netlist.txt: FORCE
	$(call stamp,$(POWER_NETLIST))

$(POWER_BUILD)/netlist.v: $(POWER_STAMPS)/database.txt $(FLOW_DIR)/power_netlist.tcl
	mkdir -p $(POWER_BUILD)
	STAGE_DB=$(POWER_DB) NETLIST=$@ $(POWER_OPENROAD) $(FLOW_DIR)/power_netlist.tcl \
	  > $(POWER_BUILD)/netlist.log 2>&1 || (rm -f $@; tail -20 $(POWER_BUILD)/netlist.log; exit 1)

$(POWER_ACTIVITY): $(POWER_NETLIST_INPUT) $(FLOW_DIR)/power_activity.py $(POWER_BENCH)
	taskset -c $(POWER_CPUS) $(PYTHON) $(FLOW_DIR)/power_activity.py $(POWER_NETLIST) \
	  --build $(POWER_BUILD)/activity --plusargs "$(POWER_PLUSARGS)" --jobs $(POWER_THREADS)

# estimate from the activity summary $(1) into the folder $(2)
estimate = STAGE_DB=$(POWER_DB) SPEF=$(POWER_SPEF) ACTIVITY=$(1) POWER_BUILD=$(2) \
  SRAM_ESTIMATE_MW=$(SRAM_ESTIMATE_MW) $(POWER_OPENROAD) $(FLOW_DIR)/power_estimate.tcl \
  > $(2)/power_estimate.log 2>&1 || (rm -f $(2)/power_summary.txt; tail -30 $(2)/power_estimate.log; exit 1)

$(POWER_BUILD)/power_summary.txt: $(POWER_ACTIVITY) $(POWER_STAMPS)/database.txt $(POWER_STAMPS)/parasitics.txt $(FLOW_DIR)/power_estimate.tcl $(SETTINGS) $(ROOT)/constraints/func.sdc
	rm -f $@
	$(call estimate,$(POWER_ACTIVITY),$(POWER_BUILD))
	cat $@

# the count is kept in a file rewritten only when it changes, so a new count redoes the stretch
$(POWER_IDLE)/cycles.txt $(POWER_STREAM)/cycles.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "$(POWER_IDLE_CYCLES)" | cmp -s - $@ 2>/dev/null || echo "$(POWER_IDLE_CYCLES)" > $@

$(POWER_IDLE)/activity.txt: $(POWER_ACTIVITY) $(POWER_IDLE)/cycles.txt
	rm -f $(POWER_IDLE)/power_summary.txt
	taskset -c $(POWER_CPUS) $(PYTHON) $(FLOW_DIR)/power_activity.py $(POWER_NETLIST) \
	  --build $(POWER_IDLE) --record $(dir $(POWER_ACTIVITY)) --idle-cycles "$(POWER_IDLE_CYCLES)"

$(POWER_IDLE)/power_summary.txt: $(POWER_IDLE)/activity.txt $(POWER_STAMPS)/database.txt $(POWER_STAMPS)/parasitics.txt $(FLOW_DIR)/power_estimate.tcl $(SETTINGS) $(ROOT)/constraints/func.sdc
	rm -f $@
	$(call estimate,$(POWER_IDLE)/activity.txt,$(POWER_IDLE))
	cat $@

$(POWER_STREAM)/activity.txt: $(POWER_ACTIVITY) $(POWER_STREAM)/cycles.txt $(POWER_STREAM_CASE)
	rm -f $(POWER_STREAM)/power_summary.txt
	taskset -c $(POWER_CPUS) $(PYTHON) $(FLOW_DIR)/power_activity.py $(POWER_NETLIST) \
	  --build $(POWER_STREAM) --record $(dir $(POWER_ACTIVITY)) --idle-cycles "$(POWER_IDLE_CYCLES)" \
	  --stream $(POWER_STREAM_CASE)

$(POWER_STREAM)/power_summary.txt: $(POWER_STREAM)/activity.txt $(POWER_STAMPS)/database.txt $(POWER_STAMPS)/parasitics.txt $(FLOW_DIR)/power_estimate.tcl $(SETTINGS) $(ROOT)/constraints/func.sdc
	rm -f $@
	$(call estimate,$(POWER_STREAM)/activity.txt,$(POWER_STREAM))
	cat $@

# the split check must reject the workload summary with the SRAM clock pins left
# out of the sum, without its clock_pin column, and without the solver's row; the
# stream check must reject a block without cap_last, one with cap_last early and
# one whose port changes, and the netlist must count the first as a framing error
# when it is replayed unchecked
check_split = CHECK_SUMMARY=$(1) $(POWER_OPENROAD) $(FLOW_DIR)/power_estimate.tcl
check_stream = $(PYTHON) $(FLOW_DIR)/power_activity.py --check-stream $(1) --idle-cycles "$(POWER_IDLE_CYCLES)"

power-checks-fails: $(POWER_BUILD)/power_summary.txt $(POWER_ACTIVITY)
	rm -rf $(POWER_FAILS)
	mkdir -p $(POWER_FAILS)
	$(call check_split,$(POWER_BUILD)/power_summary.txt)
	awk '/^sram_view /{table = 1; print; next} table && NF == 0 {table = 0} table {$$3 = "0.0000"} {print}' \
	  $(POWER_BUILD)/power_summary.txt > $(POWER_FAILS)/no_clock_pin.txt
	awk '/^sram_view /{table = 1} table && NF == 0 {table = 0} table {$$3 = ""; $$0 = $$0} {print}' \
	  $(POWER_BUILD)/power_summary.txt > $(POWER_FAILS)/no_clock_pin_column.txt
	grep -v "^u_engine.u_solver " $(POWER_BUILD)/power_summary.txt > $(POWER_FAILS)/no_solver.txt
	@for bad in no_clock_pin no_clock_pin_column no_solver; do \
	  ! cmp -s $(POWER_BUILD)/power_summary.txt $(POWER_FAILS)/$$bad.txt || { echo "$$bad.txt is unchanged"; exit 1; }; \
	  if $(call check_split,$(POWER_FAILS)/$$bad.txt); then echo "the split check passed $$bad.txt"; exit 1; fi; \
	done
	$(call check_stream,$(POWER_STREAM_CASE))
	sed '0,/^[c-f]/{s/^c/8/;s/^d/9/;s/^e/a/;s/^f/b/}' $(POWER_STREAM_CASE) > $(POWER_FAILS)/no_last.hex
	awk '/^[89ab]/ && ++words == 100 {$$0 = sprintf("%x", index("89ab", substr($$0, 1, 1)) + 11) substr($$0, 2)} {print}' \
	  $(POWER_STREAM_CASE) > $(POWER_FAILS)/early_last.hex
	awk '/^[89ab]/ && ++words == 100 {$$0 = substr("98ba", index("89ab", substr($$0, 1, 1)), 1) substr($$0, 2)} {print}' \
	  $(POWER_STREAM_CASE) > $(POWER_FAILS)/port_change.hex
	@for bad in no_last early_last port_change; do \
	  ! cmp -s $(POWER_STREAM_CASE) $(POWER_FAILS)/$$bad.hex || { echo "$$bad.hex is unchanged"; exit 1; }; \
	  if $(call check_stream,$(POWER_FAILS)/$$bad.hex); then echo "the stream check passed $$bad.hex"; exit 1; fi; \
	done
	@if taskset -c $(POWER_CPUS) $(PYTHON) $(FLOW_DIR)/power_activity.py $(POWER_NETLIST) --build $(POWER_FAILS)/no_last \
	  --record $(dir $(POWER_ACTIVITY)) --idle-cycles "$(POWER_IDLE_CYCLES)" --stream $(POWER_FAILS)/no_last.hex \
	  --unchecked > $(POWER_FAILS)/no_last.log; then cat $(POWER_FAILS)/no_last.log; echo "the replay passed no_last.hex"; exit 1; fi
	@cat $(POWER_FAILS)/no_last.log
	@grep -q "u_capture.frame_errors changed" $(POWER_FAILS)/no_last.log || \
	  { echo "the replay of no_last.hex failed, but not on the framing error count"; exit 1; }
	@echo "power checks: the split and stream checks rejected every bad input, as they should"
