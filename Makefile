PYTHON ?= python3
SIGNOFF_CONFIG = signoff/auburn_pte.toml
SIGNOFF_JOBS ?= 7
# the whole sign-off writes its figures to runs/signoff.csv
SIGNOFF_RECORD ?= --record

.PHONY: test model-test cases-check unit formal bench function flow-ci place early floorplan-check signoff signoff-checks own-checks clean

# continuous integration: every check that runs on a landing. The sign-off function
# checks run beside the flow (which is pinned to its own cores), and after placement
# the early sign-off runs beside the floorplan check.
test: model-test cases-check unit eco-unit formal
	$(MAKE) -j4 function flow-ci eco-function

flow-ci: early floorplan-check

# reference model
model-test:
	$(PYTHON) model/pte_model.py --selftest
	$(PYTHON) model/schedule.py

# generated test cases are up to date with their generator
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -x README.rst tests/cases build/cases

# unit benches
unit:
	$(MAKE) -C tests/unit/rsqrt
	$(MAKE) -C tests/unit/engine
	tests/unit/ctrl/run.sh

# proofs for mutants that change nothing the design uses; each second task
# must fail, since it drops what the proof rests on
FORMAL_BUILD ?= build/formal

formal:
	rm -rf $(FORMAL_BUILD)
	mkdir -p $(FORMAL_BUILD)
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/tap_buffer tap_buffer.sby prove
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/tap_buffer_unconstrained tap_buffer.sby unconstrained
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/expander_shift expander_shift.sby prove
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/expander_shift_first expander_shift.sby first

# lock, design, bench, coverage and mutants by the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# physical flow through placement
place:
	$(MAKE) -f flow/Makefile place

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early build/flow/4_place.odb --out build/signoff/early

# on the stitched placement, so that CI stops before detailed placement
floorplan-check: place
	$(MAKE) -f flow/Makefile check check-fails CHECK_STAGE=5_stitch

# the whole sign-off: the layout rebuilt from an empty build folder to GDS and the
# hand-off views, then the sign-off command and the project's own checks
signoff:
	rm -rf build/flow build/signoff/full $(LAYOUT_BUILD) $(SIM_BUILD) $(HANDOFF) $(HANDOFF_FAILS)
	$(MAKE) -f flow/Makefile -j2 final views picture mode-reports REPORT_CPUS=12-14
	$(MAKE) signoff-checks BUILD=build/flow

# every part runs, and the target fails if one does
OWN_CHECKS = scan-shift scan-shift-fails four-state four-state-fails layout-checks layout-checks-fails \
  stage-balance stage-balance-fails lane-sinks lane-sinks-fails

signoff-checks:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/full || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# release 1.1: the clipped-tap count as a functional ECO on release 1.0's routed
# database, which is built first when the build folder lacks it
ECO_CONFIG = signoff/auburn_pte_tap_clip.toml
ECO_BUILD = build/eco/tap_clip
ECO_CHECKS = build/eco/checks
ECO_OWN_CHECKS = scan-shift scan-shift-fails eco-four-state eco-four-state-fails layout-checks layout-checks-fails \
  stage-balance stage-balance-fails lane-sinks lane-sinks-fails clock-pin-slew clock-pin-slew-fails
ECO_CHECK_VARIABLES = NETLIST=$(abspath $(ECO_BUILD)/final.v) SIM_BUILD=$(abspath $(ECO_CHECKS)/sim) \
  ODB=$(ECO_BUILD)/final.odb SPEF=$(ECO_BUILD)/final.spef LAYOUT_BUILD=$(ECO_CHECKS)/layout \
  BUILD=$(ECO_BUILD) HANDOFF_REPORTS=$(ECO_CHECKS)/reports HANDOFF_FAILS=$(ECO_CHECKS)/fails

.PHONY: eco eco-source eco-unit eco-function eco-signoff eco-own-checks eco-four-state eco-four-state-fails

eco:
	rm -rf build/signoff/tap_clip $(ECO_CHECKS)
	$(MAKE) -f eco/Makefile -j2 final mode-reports
	$(MAKE) eco-signoff

eco-source:
	$(MAKE) -f eco/Makefile source

# the engine and control benches on the patched RTL
eco-unit: eco-source
	$(MAKE) -C $(ECO_BUILD)/src/tests/unit/engine
	CTRL_BUILD=$(abspath $(ECO_BUILD))/ctrl $(ECO_BUILD)/src/tests/unit/ctrl/run.sh

# the patched design's function checks, beside release 1.0's in CI
eco-function: eco-source
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/tap_clip_function

eco-signoff:
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/tap_clip || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	exit $$status

eco-own-checks:
	$(MAKE) -k $(ECO_OWN_CHECKS) $(ECO_CHECK_VARIABLES)

# the four-state check on the patched RTL and the ECO netlist, and on each with
# the tap_last reset taken out
eco-four-state:
	$(RUN) $(CHECKS)/four_state.py rtl --rtl-root $(ECO_BUILD)/src --build $(SIM_BUILD)/four_state_rtl
	$(RUN) $(CHECKS)/four_state.py netlist $(NETLIST) --build $(SIM_BUILD)/four_state_netlist

eco-four-state-fails:
	rm -rf $(SIM_BUILD)/four_state_rtl_fault
	mkdir -p $(SIM_BUILD)/four_state_rtl_fault/rtl
	cp $(ECO_BUILD)/src/rtl/*.sv $(SIM_BUILD)/four_state_rtl_fault/rtl
	sed -i "/tap_last <= 1'b0;/d" $(SIM_BUILD)/four_state_rtl_fault/rtl/pte_tap_out.sv
	! cmp -s $(ECO_BUILD)/src/rtl/pte_tap_out.sv $(SIM_BUILD)/four_state_rtl_fault/rtl/pte_tap_out.sv
	@if $(RUN) $(CHECKS)/four_state.py rtl --rtl-root $(SIM_BUILD)/four_state_rtl_fault \
	  --build $(SIM_BUILD)/four_state_rtl_fault; then \
	  echo "the four-state check passed RTL without the tap_last reset"; exit 1; fi
	$(RUN) $(CHECKS)/four_state_break.py $(NETLIST) $(SIM_BUILD)/four_state_netlist_fault/netlist.v
	@if $(RUN) $(CHECKS)/four_state.py netlist $(SIM_BUILD)/four_state_netlist_fault/netlist.v \
	  --build $(SIM_BUILD)/four_state_netlist_fault; then \
	  echo "the four-state check passed a netlist without the tap_last reset"; exit 1; fi
	@echo "the four-state check rejected both broken inputs as it should"

clean:
	rm -rf build/flow build/signoff build/eco

# make handoff writes release 1.1's views from the ECO database, and make
# handoff-1.0 release 1.0's from its own build; release 1.0's sign-off names its
# build for the checks
BUILD ?= $(ECO_BUILD)

.PHONY: handoff-1.0
handoff-1.0:
	$(MAKE) handoff BUILD=build/flow HANDOFF=build/handoff_1.0 HANDOFF_FAILS=build/checks_handoff_1.0_fails

# either database is built when the build folder lacks it
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds &:
	$(MAKE) -f eco/Makefile final

build/flow/final.odb build/flow/final.spef build/flow/final.def build/flow/final.gds &:
	$(MAKE) -f flow/Makefile final

# handoff.mk sets BUILD, ODB and SPEF, so it comes before layout.mk, which takes them over
include checks/simulation.mk
include checks/handoff.mk
include checks/layout.mk
