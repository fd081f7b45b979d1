POWER_BUILD ?= $(ROOT)/build/power
POWER_CPUS ?= 12-14
POWER_THREADS ?= 3
POWER_PLUSARGS ?= +test=workload +seed=1
SRAM_ESTIMATE_MW ?= 3
POWER_IDLE_CYCLES ?= 2000
STAGE_DB ?=
NETLIST ?=
SPEF ?=

POWER_DB := $(abspath $(STAGE_DB))
POWER_SPEF := $(if $(SPEF),$(abspath $(SPEF)))
POWER_NETLIST := $(if $(NETLIST),$(abspath $(NETLIST)),$(POWER_BUILD)/netlist.v)
POWER_ACTIVITY := $(POWER_BUILD)/activity/activity.txt
POWER_IDLE := $(POWER_BUILD)/idle
POWER_BENCH := $(ROOT)/design.json $(ROOT)/tb/auburn_pte_tb.sv $(wildcard $(ROOT)/tests/cases/*) $(wildcard $(ROOT)/sim/*.v)
POWER_OPENROAD = THREADS=$(POWER_THREADS) taskset -c $(POWER_CPUS) openroad -threads $(POWER_THREADS) -no_init -exit

.PHONY: power-estimate power-activity power-idle

# power of a stage's database on the workload run at TT, for example
#   make power-estimate STAGE_DB=build/flow/7_cts.odb POWER_BUILD=build/power_cts
# The netlist is written from the database unless NETLIST is given, and the
# parasitics are estimated from the placement unless SPEF is given.
power-estimate: $(POWER_BUILD)/power_summary.txt

power-activity: $(POWER_ACTIVITY)

# power of POWER_IDLE_CYCLES clk cycles with no job running, after the end of the
# same workload record, written to $(POWER_BUILD)/idle/power_summary.txt
power-idle: $(POWER_IDLE)/power_summary.txt

$(POWER_BUILD)/netlist.v: $(POWER_DB) $(FLOW_DIR)/power_netlist.tcl
	@test -n "$(STAGE_DB)" || (echo "power-estimate needs STAGE_DB"; exit 1)
	mkdir -p $(POWER_BUILD)
	STAGE_DB=$(POWER_DB) NETLIST=$@ $(POWER_OPENROAD) $(FLOW_DIR)/power_netlist.tcl \
	  > $(POWER_BUILD)/netlist.log 2>&1 || (rm -f $@; tail -20 $(POWER_BUILD)/netlist.log; exit 1)

$(POWER_ACTIVITY): $(POWER_NETLIST) $(FLOW_DIR)/power_activity.py $(POWER_BENCH)
	taskset -c $(POWER_CPUS) $(PYTHON) $(FLOW_DIR)/power_activity.py $(POWER_NETLIST) \
	  --build $(POWER_BUILD)/activity --plusargs "$(POWER_PLUSARGS)" --jobs $(POWER_THREADS)

# estimate from the activity summary $(1) into the folder $(2)
estimate = STAGE_DB=$(POWER_DB) SPEF=$(POWER_SPEF) ACTIVITY=$(1) POWER_BUILD=$(2) \
  SRAM_ESTIMATE_MW=$(SRAM_ESTIMATE_MW) $(POWER_OPENROAD) $(FLOW_DIR)/power_estimate.tcl \
  > $(2)/power_estimate.log 2>&1 || (rm -f $(2)/power_summary.txt; tail -30 $(2)/power_estimate.log; exit 1)

$(POWER_BUILD)/power_summary.txt: $(POWER_ACTIVITY) $(POWER_DB) $(POWER_SPEF) $(FLOW_DIR)/power_estimate.tcl $(SETTINGS) $(ROOT)/constraints/func.sdc
	@test -n "$(STAGE_DB)" || (echo "power-estimate needs STAGE_DB"; exit 1)
	rm -f $@
	$(call estimate,$(POWER_ACTIVITY),$(POWER_BUILD))
	cat $@

# the count is kept in a file rewritten only when it changes, so a new count redoes the stretch
$(POWER_IDLE)/cycles.txt: FORCE
	@mkdir -p $(POWER_IDLE)
	@echo "$(POWER_IDLE_CYCLES)" | cmp -s - $@ 2>/dev/null || echo "$(POWER_IDLE_CYCLES)" > $@

$(POWER_IDLE)/activity.txt: $(POWER_ACTIVITY) $(POWER_IDLE)/cycles.txt
	rm -f $(POWER_IDLE)/power_summary.txt
	taskset -c $(POWER_CPUS) $(PYTHON) $(FLOW_DIR)/power_activity.py $(POWER_NETLIST) \
	  --build $(POWER_IDLE) --record $(dir $(POWER_ACTIVITY)) --idle-cycles "$(POWER_IDLE_CYCLES)"

$(POWER_IDLE)/power_summary.txt: $(POWER_IDLE)/activity.txt $(POWER_DB) $(POWER_SPEF) $(FLOW_DIR)/power_estimate.tcl $(SETTINGS) $(ROOT)/constraints/func.sdc
	@test -n "$(STAGE_DB)" || (echo "power-idle needs STAGE_DB"; exit 1)
	rm -f $@
	$(call estimate,$(POWER_IDLE)/activity.txt,$(POWER_IDLE))
	cat $@
