# Melfi-IQT build

SHELL := /bin/bash
.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk

SIGNOFF_CONFIG := signoff/iqt.toml
FUNCTION_CHECKS := lock,design,bench,mutants

.PHONY: test model cases cases-current unit function early-function clean

# Everything that continuous integration runs
test: model cases-current unit function flow-ci
	@echo "test: model, cases, unit, function and placed-flow checks passed"
	@echo "5 passed, 0 failed"

# Reference model self-test
model:
	python3 model/test_model.py

# Regenerate the bench cases
cases:
	python3 model/gen_cases.py

# Check that the committed cases are what the generator writes
cases-current:
	@rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases > build/cases/gen.log
	diff -rq --exclude=gen.log tests/cases build/cases
	@echo "cases: committed cases match the generator"

# Unit test of the passes' matrix lookup
unit:
	tests/unit/run_matrix.sh

# RTL checks of the sign-off command: lock, design, bench and mutants
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function

clean:
	rm -rf build/*
