# VERIFICATION
# Included by the Makefile, which defines PYTHON and SIGNOFF. Outputs go to build/verify.
VERIFY_OUT ?= build/verify
VERIFY_CONFIG ?= signoff/pcc.toml

# FOUR-STATE SIMULATION AFTER RESET (tb/fourstate_tb.sv, scripts/fourstate.sh)
# FOURSTATE_NETLIST is any gate or RTL-level netlist of pcc: the synthesized one by
# default, the routed one later (make fourstate FOURSTATE_NETLIST=build/flow/final.v).
# The netlist is never rebuilt here; it must exist.
#   FOURSTATE_ARGS          more plusargs of tb/fourstate_tb.sv, e.g. +cycles=8000
#   FOURSTATE_SCAN_OUTPUTS  yes, no or auto (default): auto leaves scan_out_core and
#                           scan_out_dec out of the check where scan chains are stitched,
#                           since each is then the last data flip-flop of its chain
#   FOURSTATE_BAD_CASE      plusargs that fourstate-selftest requires to fail
FOURSTATE_NETLIST ?= build/flow/synth.v
FOURSTATE_OUT ?= $(VERIFY_OUT)/fourstate
FOURSTATE_ARGS ?=
FOURSTATE_BAD_CASE ?= tests/cases/fourstate_core_reset_unasserted.args
FOURSTATE_NAME = $(basename $(notdir $(FOURSTATE_NETLIST)))
FOURSTATE_VVP = $(FOURSTATE_OUT)/$(FOURSTATE_NAME).vvp
FOURSTATE_RTL_NETLIST = $(FOURSTATE_OUT)/pcc_rtl.v
FOURSTATE_SCAN_OUTPUTS ?= auto
FOURSTATE_ENV = PYTHON="$(PYTHON)" FOURSTATE_SCAN_OUTPUTS=$(FOURSTATE_SCAN_OUTPUTS)

.PHONY: fourstate fourstate-compile fourstate-selftest fourstate-rtl fourstate-rtl-netlist \
  verify-model verify-bench verify-mutants verify-coverage

fourstate-compile:
	@test -f "$(FOURSTATE_NETLIST)" || { echo "FOURSTATE FAIL: no netlist $(FOURSTATE_NETLIST)"; exit 1; }
	$(FOURSTATE_ENV) scripts/fourstate.sh compile $(FOURSTATE_NETLIST) $(FOURSTATE_VVP)

fourstate: fourstate-compile
	$(FOURSTATE_ENV) scripts/fourstate.sh run $(FOURSTATE_VVP) $(FOURSTATE_OUT)/$(FOURSTATE_NAME).log $(FOURSTATE_ARGS)

# Passes only if the bad case fails on an unknown control output
fourstate-selftest: fourstate-compile
	$(FOURSTATE_ENV) scripts/fourstate.sh expect-fail $(FOURSTATE_VVP) \
	  $(FOURSTATE_OUT)/$(FOURSTATE_NAME).selftest.log $(FOURSTATE_BAD_CASE)

# The same checks on a four-state RTL-level netlist written by Yosys from the RTL
fourstate-rtl-netlist:
	$(FOURSTATE_ENV) scripts/fourstate.sh netlist $(FOURSTATE_RTL_NETLIST)

fourstate-rtl: fourstate-rtl-netlist
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) fourstate fourstate-selftest FOURSTATE_NETLIST=$(FOURSTATE_RTL_NETLIST)

# THE BENCH FROM ALL-ONES AND RANDOM STARTS (scripts/bench_starts.sh)
# The sign-off command runs the bench on the RTL from zeros alone; these runs start registers, memories and
# undriven bits at all ones and at random. The self-test's case removes a driver from the RTL (an undriven
# bit that reads 0 from zeros), which must fail.
BENCH_STARTS_OUT ?= $(VERIFY_OUT)/bench_starts
BENCH_STARTS_CASE ?= tests/cases/bench_starts_launch_undriven.edit
.PHONY: bench-starts bench-starts-selftest

bench-starts:
	scripts/bench_starts.sh build . $(BENCH_STARTS_OUT)/obj
	scripts/bench_starts.sh run $(BENCH_STARTS_OUT)/obj $(BENCH_STARTS_OUT)/runs

bench-starts-selftest:
	scripts/bench_starts.sh expect-fail $(BENCH_STARTS_CASE) $(BENCH_STARTS_OUT)/case

# SIGNOFF FUNCTION CHECKS, EACH ALONE
verify-model:
	$(PYTHON) -m pytest -q model/test_model.py

verify-bench:
	$(SIGNOFF) run $(VERIFY_CONFIG) --only lock,design,bench --out $(VERIFY_OUT)/bench

verify-mutants:
	$(SIGNOFF) run $(VERIFY_CONFIG) --only mutants --out $(VERIFY_OUT)/mutants

verify-coverage:
	$(SIGNOFF) run $(VERIFY_CONFIG) --only coverage --out $(VERIFY_OUT)/coverage
