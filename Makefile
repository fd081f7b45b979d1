PYTHON ?= python3
SIGNOFF_CONFIG = signoff/auburn_pte.toml
SIGNOFF_JOBS ?= 8

.PHONY: test model-test cases-check unit bench mutants function place early floorplan-check signoff clean

# continuous integration: every check that runs on a landing
test: model-test cases-check unit function place early floorplan-check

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

# lock, design, bench and mutants by the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/function

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# physical flow through placement
place:
	$(MAKE) -f flow/Makefile place

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early build/flow/4_place.odb --out build/signoff/early

floorplan-check: place
	$(MAKE) -f flow/Makefile check

clean:
	rm -rf build/flow build/signoff
