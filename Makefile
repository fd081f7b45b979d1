PYTHON ?= python3
SIGNOFF_CONFIG = signoff/auburn_pte.toml
SIGNOFF_JOBS ?= 7
# the whole sign-off writes its figures to runs/signoff.csv
SIGNOFF_RECORD ?= --record

.PHONY: test model-test cases-check unit formal bench function flow-ci place early floorplan-check signoff signoff-checks own-checks idle-power idle-power-fails clean

# continuous integration: every check that runs on a landing. The sign-off function
# checks run beside the flow (which is pinned to its own cores), and after placement
# the early sign-off runs beside the floorplan check.
test: model-test cases-check unit formal
	$(MAKE) -j4 function flow-ci

flow-ci: early floorplan-check

# reference model
model-test:
	$(PYTHON) model/pte_model.py --selftest
	$(PYTHON) model/schedule.py

# generated test cases are up to date with their generator
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	$(PYTHON) model/gen_stream.py --out build/cases
	diff -r -x README.rst tests/cases build/cases

# unit benches
unit:
	$(MAKE) -C tests/unit/rsqrt
	$(MAKE) -C tests/unit/engine
	tests/unit/ctrl/run.sh
	tests/unit/idle/run.sh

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
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/accumulator_reset accumulator_reset.sby prove
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/accumulator_reset_unstarted accumulator_reset.sby unstarted
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/rsqrt_hold_stage1 rsqrt_hold.sby stage1
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/rsqrt_hold_stage2 rsqrt_hold.sby stage2
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/rsqrt_hold_rows rsqrt_hold.sby rows
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/rsqrt_hold_level1 rsqrt_hold.sby level1
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/rsqrt_hold_level2 rsqrt_hold.sby level2
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/rsqrt_hold_level3 rsqrt_hold.sby level3
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/rsqrt_hold_level4 rsqrt_hold.sby level4
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/rsqrt_hold_level5 rsqrt_hold.sby level5
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/rsqrt_hold_stage3 rsqrt_hold.sby stage3
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/rsqrt_hold_unassembled rsqrt_hold.sby unassembled
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/rsqrt_hold_stage4 rsqrt_hold.sby stage4
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/rsqrt_hold rsqrt_hold.sby prove
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/rsqrt_hold_unheld rsqrt_hold.sby unheld
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/recip_copy recip_copy.sby prove
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/recip_copy_unheld recip_copy.sby unheld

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
	rm -rf build/flow build/signoff/full $(LAYOUT_BUILD) $(SIM_BUILD) $(HANDOFF) $(HANDOFF_FAILS) $(POWER_FINAL)
	$(MAKE) -f flow/Makefile -j2 final views picture mode-reports REPORT_CPUS=12-14
	$(MAKE) signoff-checks BUILD=build/flow

# every part runs, and the target fails if one does
OWN_CHECKS = scan-shift scan-shift-fails four-state four-state-fails \
  layout-checks layout-checks-fails stage-balance stage-balance-fails lane-sinks lane-sinks-fails \
  clock-pin-slew clock-pin-slew-fails clock-edges clock-edges-fails late-read-fails final-settled-fails \
  idle-power idle-power-fails

signoff-checks:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/full || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# idle power of the final database: the workload record, the quiet and the
# streaming stretch, judged against the idle targets
POWER_FINAL ?= build/power_final
POWER_FINAL_CPUS ?= 12-14

idle-power:
	$(MAKE) -f flow/Makefile -f flow/power.mk power-estimate power-idle power-stream power-checks-fails \
	  STAGE_DB=$(ODB) SPEF=$(SPEF) POWER_BUILD=$(abspath $(POWER_FINAL)) POWER_CPUS=$(POWER_FINAL_CPUS) POWER_THREADS=3
	$(PYTHON) checks/idle_power.py --quiet $(POWER_FINAL)/idle/power_summary.txt \
	  --streaming $(POWER_FINAL)/stream/power_summary.txt

# the judgement must fail on a quiet stretch just over its target and on the two
# stretches given the wrong way round
idle-power-fails:
	mkdir -p $(POWER_FINAL)/judge_fails
	sed 's/^total_with_sram_bus_pins_mW .*/total_with_sram_bus_pins_mW 5.001/' $(POWER_FINAL)/idle/power_summary.txt \
	  > $(POWER_FINAL)/judge_fails/quiet_over.txt
	@if $(PYTHON) checks/idle_power.py --quiet $(POWER_FINAL)/judge_fails/quiet_over.txt \
	  --streaming $(POWER_FINAL)/stream/power_summary.txt; then echo "the idle power check passed 5.001 mW"; exit 1; fi
	@if $(PYTHON) checks/idle_power.py --quiet $(POWER_FINAL)/stream/power_summary.txt \
	  --streaming $(POWER_FINAL)/idle/power_summary.txt; then echo "the idle power check passed swapped stretches"; exit 1; fi
	@echo "the idle power check rejected both bad inputs as it should"

clean:
	rm -rf build/flow build/signoff

# the layout is built when the build folder lacks it
build/flow/final.odb build/flow/final.spef build/flow/final.def build/flow/final.gds &:
	$(MAKE) -f flow/Makefile final

# handoff.mk sets BUILD, ODB and SPEF, so it comes before layout.mk, which takes them over
include checks/simulation.mk
include checks/handoff.mk
include checks/layout.mk
