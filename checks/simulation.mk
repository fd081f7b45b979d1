ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
NETLIST ?= $(ROOT)/build/flow/final.v
SIM_BUILD ?= $(ROOT)/build/checks_sim
SIM_CPU ?= 14
PYTHON ?= python3
export TMPDIR = /tmp
export PYTHONDONTWRITEBYTECODE = 1

CHECKS := $(ROOT)/checks
RUN = taskset -c $(SIM_CPU) $(PYTHON)

.PHONY: scan-shift scan-shift-fails four-state four-state-fails
.PHONY: clock-edges clock-edges-fails late-read-fails final-settled-fails

# every chain of the netlist, traced and shifted on both clocks
scan-shift:
	$(RUN) $(CHECKS)/scan_shift.py $(NETLIST) --build $(SIM_BUILD)/scan_shift

# the check must reject a chain that skips a flop, and a flop whose scan enable is tied low
scan-shift-fails:
	$(RUN) $(CHECKS)/scan_shift_break.py $(NETLIST) si $(SIM_BUILD)/scan_shift_si/netlist.v
	@if $(RUN) $(CHECKS)/scan_shift.py $(SIM_BUILD)/scan_shift_si/netlist.v --build $(SIM_BUILD)/scan_shift_si; then \
	  echo "the scan shift check passed a chain that skips a flop"; exit 1; fi
	$(RUN) $(CHECKS)/scan_shift_break.py $(NETLIST) se $(SIM_BUILD)/scan_shift_se/netlist.v
	@if $(RUN) $(CHECKS)/scan_shift.py $(SIM_BUILD)/scan_shift_se/netlist.v --build $(SIM_BUILD)/scan_shift_se; then \
	  echo "the scan shift check passed a flop with its scan enable tied low"; exit 1; fi
	@echo "the scan shift check rejected both broken netlists as it should"

# control outputs after reset, on the RTL and on the netlist
four-state:
	$(RUN) $(CHECKS)/four_state.py rtl --build $(SIM_BUILD)/four_state_rtl
	$(RUN) $(CHECKS)/four_state.py netlist $(NETLIST) --build $(SIM_BUILD)/four_state_netlist

# the check must reject tap_last without its reset, in the RTL and in the netlist
four-state-fails:
	rm -rf $(SIM_BUILD)/four_state_rtl_fault
	mkdir -p $(SIM_BUILD)/four_state_rtl_fault/rtl
	cp $(ROOT)/rtl/*.sv $(SIM_BUILD)/four_state_rtl_fault/rtl
	sed -i "/tap_last <= 1'b0;/d" $(SIM_BUILD)/four_state_rtl_fault/rtl/pte_tap_out.sv
	! cmp -s $(ROOT)/rtl/pte_tap_out.sv $(SIM_BUILD)/four_state_rtl_fault/rtl/pte_tap_out.sv
	@if $(RUN) $(CHECKS)/four_state.py rtl --rtl-root $(SIM_BUILD)/four_state_rtl_fault \
	  --build $(SIM_BUILD)/four_state_rtl_fault; then \
	  echo "the four-state check passed RTL without the tap_last reset"; exit 1; fi
	$(RUN) $(CHECKS)/four_state_break.py $(NETLIST) $(SIM_BUILD)/four_state_netlist_fault/netlist.v
	@if $(RUN) $(CHECKS)/four_state.py netlist $(SIM_BUILD)/four_state_netlist_fault/netlist.v \
	  --build $(SIM_BUILD)/four_state_netlist_fault; then \
	  echo "the four-state check passed a netlist without the tap_last reset"; exit 1; fi
	@echo "the four-state check rejected both broken inputs as it should"

# RTL tree of the idle power checks
IDLE_RTL ?= $(ROOT)

# no clock edge behind a unit gate or at an SRAM clock pin in the quiet and the streaming idle stretch
clock-edges:
	$(RUN) $(CHECKS)/clock_edges.py --rtl-root $(IDLE_RTL) --build $(SIM_BUILD)/clock_edges

# the check must fail, and name the gate, with the first unit gate's enable forced on
clock-edges-fails:
	@mkdir -p $(SIM_BUILD)
	@if $(RUN) $(CHECKS)/clock_edges.py --rtl-root $(IDLE_RTL) --build $(SIM_BUILD)/clock_edges_forced --force-gate first \
	  > $(SIM_BUILD)/clock_edges_forced.txt 2>&1; then \
	  cat $(SIM_BUILD)/clock_edges_forced.txt; echo "the clock edge check passed with a gate forced on"; exit 1; fi
	@cat $(SIM_BUILD)/clock_edges_forced.txt
	@grep -q "^edges .*(forced on)$$" $(SIM_BUILD)/clock_edges_forced.txt || { \
	  echo "the clock edge check failed, but not on the forced gate"; exit 1; }
	@echo "the clock edge check rejected the forced gate as it should"

# a factor word taken a cycle after its read must trip the SRAM read assertion
late-read-fails:
	IDLE_BUILD=$(SIM_BUILD)/late_read IDLE_RTL_ROOT=$(IDLE_RTL) IDLE_JOBS=1 \
	  taskset -c $(SIM_CPU) $(ROOT)/tests/unit/idle/run.sh --late-read

# the core state copy read 4 ns after one of its bits flipped must trip the
# idle bench's settling check
final-settled-fails:
	IDLE_BUILD=$(SIM_BUILD)/final_settled IDLE_RTL_ROOT=$(IDLE_RTL) IDLE_JOBS=1 \
	  taskset -c $(SIM_CPU) $(ROOT)/tests/unit/idle/run.sh --unsettled-final
