# SETTINGS
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/pcc.toml

.PHONY: all test model-test cases function early place signoff signoff-run signoff-own clean-flow
.PHONY: signoff-run-eco signoff-own-eco

all: place

include flow/flow.mk
include mk/handoff.mk
include mk/verify.mk
include mk/checks.mk
include mk/eco.mk

# MODEL AND VECTORS
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# FUNCTION (bench, coverage and mutants, from the sources alone)
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# FLOW THROUGH GLOBAL PLACEMENT, WITH ITS CHECKS
place: flow-ci

# CI: the function checks, the bench from other starts and the placement flow run side by side
test:
	@mkdir -p build
	$(MAKE) model-test
	@echo "model tests: passed"
	$(MAKE) function > build/function.log 2>&1 & function_job=$$!; \
	$(MAKE) -k bench-starts bench-starts-selftest > build/bench_starts.log 2>&1 & starts_job=$$!; \
	$(MAKE) place; place_status=$$?; \
	wait $$function_job; function_status=$$?; \
	wait $$starts_job; starts_status=$$?; \
	tail -n 60 build/function.log; \
	grep -E '^BENCH STARTS' build/bench_starts.log; \
	echo "place: exit $$place_status, function: exit $$function_status, bench starts: exit $$starts_status"; \
	failed=0; for status in $$place_status $$function_status $$starts_status; do test $$status -eq 0 || failed=$$((failed + 1)); done; \
	echo "test: $$((4 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(FLOW_OUT)

# SIGN-OFF
# Both revisions: the base flow to GDS, the ECO layout on the base's final database and its GDS, the
# hand-off views, every check of the command in both modes and at every corner, then the project's own
# scripts on each final database and netlist. Each part runs even after a failure, and the target fails
# if any part did.
SIGNOFF_OUT = build/signoff/pcc
FINAL_CHECKS = CHECK_DB=$(FLOW_OUT)/final.odb UTILIZATION_DB=$(FLOW_OUT)/final.odb INSERTION_DB=$(FLOW_OUT)/final.odb \
  INSERTION_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef FOURSTATE_NETLIST=build/checks/final.v

# The ECO keeps the base's floorplan, so utilization is checked on the base alone
ECO_FINAL_CHECKS = FLOW_OUT=$(ECO_BASE_FLOW) CHECKS_OUT=$(ECO_OUT)/checks CHECK_DB=$(ECO_FLOW)/final.odb \
  SCAN_NETLIST=$(ECO_FLOW)/final.v SCAN_CHAINS=$(ECO_FLOW)/scan_chains.txt PASSTHROUGH_NETLIST=$(ECO_FLOW)/final.v \
  INSERTION_DB=$(ECO_FLOW)/final.odb INSERTION_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
  FOURSTATE_NETLIST=$(ECO_FLOW)/final.v FOURSTATE_OUT=$(ECO_OUT)/verify/fourstate MACRO_DRC_GDS=$(ECO_FLOW)/final.gds
ECO_OWN_CHECKS = check-scan-shift check-insertion check-passthrough fourstate check-macro-drc

signoff: flow-final
	@failed=""; \
	$(MAKE) eco-gds || failed="$$failed eco-layout"; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	$(MAKE) handoff-selftest || failed="$$failed handoff-selftest"; \
	$(MAKE) handoff-eco || failed="$$failed handoff-eco"; \
	$(MAKE) signoff-run || failed="$$failed signoff"; \
	$(MAKE) signoff-run-eco || failed="$$failed signoff-eco"; \
	$(MAKE) signoff-own || failed="$$failed own-checks"; \
	$(MAKE) signoff-own-eco || failed="$$failed own-checks-eco"; \
	echo "make signoff: failed parts:$${failed:- none}"; \
	test -z "$$failed"

signoff-run:
	$(SIGNOFF) run $(CONFIG) --record --out $(SIGNOFF_OUT)

signoff-run-eco:
	$(ECO_SIGNOFF_RUN)

signoff-own:
	@failed=""; \
	$(MAKE) $(FINAL_CHECKS) check-own || failed="$$failed check-own"; \
	$(MAKE) $(FINAL_CHECKS) check-own-selftest || failed="$$failed check-own-selftest"; \
	$(MAKE) $(FINAL_CHECKS) build/checks/final.v fourstate || failed="$$failed fourstate"; \
	$(MAKE) $(FINAL_CHECKS) fourstate-selftest || failed="$$failed fourstate-selftest"; \
	echo "own checks: failed:$${failed:- none}"; \
	test -z "$$failed"

signoff-own-eco:
	@failed=""; \
	for target in $(ECO_OWN_CHECKS); do \
	  $(MAKE) $(ECO_FINAL_CHECKS) $$target || failed="$$failed $$target"; \
	done; \
	echo "own checks of pcc_eco: failed:$${failed:- none}"; \
	test -z "$$failed"
