POWER_BUILD ?= $(ROOT)/build/power
POWER_CPUS ?= 12-14
POWER_THREADS ?= 3
POWER_PLUSARGS ?= +test=workload +seed=1
SRAM_ESTIMATE_MW ?= 3
STAGE_DB ?=
NETLIST ?=
SPEF ?=

POWER_DB := $(abspath $(STAGE_DB))
POWER_SPEF := $(if $(SPEF),$(abspath $(SPEF)))
POWER_NETLIST := $(if $(NETLIST),$(abspath $(NETLIST)),$(POWER_BUILD)/netlist.v)
POWER_ACTIVITY := $(POWER_BUILD)/activity/activity.txt
POWER_BENCH := $(ROOT)/design.json $(ROOT)/tb/auburn_pte_tb.sv $(wildcard $(ROOT)/tests/cases/*) $(wildcard $(ROOT)/sim/*.v)
POWER_OPENROAD = THREADS=$(POWER_THREADS) taskset -c $(POWER_CPUS) openroad -threads $(POWER_THREADS) -no_init -exit

.PHONY: power-estimate power-activity

# power of a stage's database on the workload run at TT, for example
#   make power-estimate STAGE_DB=build/flow/7_cts.odb POWER_BUILD=build/power_cts
# The netlist is written from the database unless NETLIST is given, and the
# parasitics are estimated from the placement unless SPEF is given.
power-estimate: $(POWER_BUILD)/power_summary.txt

power-activity: $(POWER_ACTIVITY)

$(POWER_BUILD)/netlist.v: $(POWER_DB)
	@test -n "$(STAGE_DB)" || (echo "power-estimate needs STAGE_DB"; exit 1)
	mkdir -p $(POWER_BUILD)
	echo "read_db $(POWER_DB); write_verilog $@" > $(POWER_BUILD)/netlist.tcl
	$(POWER_OPENROAD) $(POWER_BUILD)/netlist.tcl > $(POWER_BUILD)/netlist.log 2>&1 || (tail -20 $(POWER_BUILD)/netlist.log; exit 1)

$(POWER_ACTIVITY): $(POWER_NETLIST) $(FLOW_DIR)/power_activity.py $(POWER_BENCH)
	taskset -c $(POWER_CPUS) $(PYTHON) $(FLOW_DIR)/power_activity.py $(POWER_NETLIST) \
	  --build $(POWER_BUILD)/activity --plusargs "$(POWER_PLUSARGS)" --jobs $(POWER_THREADS)

$(POWER_BUILD)/power_summary.txt: $(POWER_ACTIVITY) $(POWER_DB) $(POWER_SPEF) $(FLOW_DIR)/power_estimate.tcl $(SETTINGS) $(ROOT)/constraints/func.sdc
	@test -n "$(STAGE_DB)" || (echo "power-estimate needs STAGE_DB"; exit 1)
	rm -f $@
	STAGE_DB=$(POWER_DB) SPEF=$(POWER_SPEF) ACTIVITY=$(POWER_ACTIVITY) POWER_BUILD=$(POWER_BUILD) \
	  SRAM_ESTIMATE_MW=$(SRAM_ESTIMATE_MW) $(POWER_OPENROAD) $(FLOW_DIR)/power_estimate.tcl \
	  > $(POWER_BUILD)/power_estimate.log 2>&1 || (rm -f $@; tail -30 $(POWER_BUILD)/power_estimate.log; exit 1)
	cat $@
