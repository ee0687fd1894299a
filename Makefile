# SETTINGS
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/pcc.toml

.PHONY: all test model-test cases function early place signoff clean-flow

all: place

include flow/flow.mk
include mk/handoff.mk
include mk/verify.mk
include mk/checks.mk

# MODEL AND VECTORS
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# FUNCTION (bench and mutants, from the sources alone)
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# FLOW THROUGH GLOBAL PLACEMENT, WITH ITS CHECKS
place: flow-ci

# CI: the function checks and the placement flow run side by side
test:
	@mkdir -p build
	$(MAKE) model-test
	@echo "model tests: passed"
	$(MAKE) function > build/function.log 2>&1 & function_job=$$!; \
	$(MAKE) place; place_status=$$?; \
	wait $$function_job; function_status=$$?; \
	tail -n 60 build/function.log; \
	echo "place: exit $$place_status, function: exit $$function_status"; \
	failed=0; for status in $$place_status $$function_status; do test $$status -eq 0 || failed=$$((failed + 1)); done; \
	echo "test: $$((3 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(FLOW_OUT)
