PYTHON ?= python3
SIGNOFF_CONFIG = signoff/auburn_pte.toml
SIGNOFF_JOBS ?= 7

.PHONY: test model-test cases-check unit bench function flow-ci place early floorplan-check clean

# continuous integration: every check that runs on a landing. The sign-off function
# checks run beside the flow (which is pinned to its own cores), and after placement
# the early sign-off runs beside the floorplan check.
test: model-test cases-check unit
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
	diff -r -x README.rst tests/cases build/cases

# unit benches
unit:
	$(MAKE) -C tests/unit/rsqrt
	$(MAKE) -C tests/unit/engine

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

clean:
	rm -rf build/flow build/signoff
