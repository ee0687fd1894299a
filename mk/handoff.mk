# SETTINGS
HANDOFF_REVISION ?= pcc
HANDOFF_DB ?= $(FLOW_OUT)/final.odb
HANDOFF_GDS ?= $(FLOW_OUT)/final.gds
# placement: wire estimates instead of extraction, for trial runs on an unrouted database only
HANDOFF_PARASITICS ?= extracted
HANDOFF_DIR = build/handoff/$(HANDOFF_REVISION)
HANDOFF_TOP := pcc
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SLOW := ss_100C_1v60

HANDOFF_BASE = $(HANDOFF_DIR)/$(HANDOFF_TOP)
HANDOFF_PHYSICAL = $(HANDOFF_BASE).lef $(HANDOFF_BASE).v $(HANDOFF_BASE).pg.v $(HANDOFF_BASE).pins.csv
HANDOFF_VIEWS = $(HANDOFF_PHYSICAL) $(HANDOFF_BASE).gds $(HANDOFF_BASE)_func.sdc $(HANDOFF_BASE)_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).lib $(HANDOFF_BASE)_$(corner).spef)
HANDOFF_COMMON = flow/settings.tcl flow/common.tcl $(HANDOFF_DB) $(HANDOFF_DIR)/settings.txt
HANDOFF_SDC = constraints/clocks.sdc constraints/interfaces.sdc constraints/func.sdc constraints/shift.sdc

# Each session runs on one thread, so make -j4 handoff stays within four
HANDOFF_RUN = FLOW_OUT=$(FLOW_OUT) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) $(OPENROAD) -no_splash -no_init -threads 1 -exit

# $(1) step, $(2) command
define handoff_step
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: $(1) running, log in $(HANDOFF_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! ( $(2) ) > $(HANDOFF_DIR)/logs/$(1).log 2>&1; then \
	  tail -n 25 $(HANDOFF_DIR)/logs/$(1).log; echo "handoff: $(1) FAILED"; exit 1; \
	fi; \
	echo $$(( $$(date +%s) - start )) > $(HANDOFF_DIR)/logs/$(1).seconds; \
	echo "handoff: $(1) done in $$(cat $(HANDOFF_DIR)/logs/$(1).seconds) s"
endef

.PHONY: handoff handoff-eco handoff-settings

handoff: $(HANDOFF_VIEWS)
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@for step in physical $(HANDOFF_CORNERS) shift gds; do \
	  echo "handoff: $$step took $$(cat $(HANDOFF_DIR)/logs/$$step.seconds) s"; \
	done
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# The views are written again whenever the database, the layout or the kind of parasitics changes
$(HANDOFF_DIR)/settings.txt: handoff-settings
	@mkdir -p $(@D)
	@printf 'database %s\nlayout %s\nparasitics %s\n' $(abspath $(HANDOFF_DB)) $(abspath $(HANDOFF_GDS)) \
	  $(HANDOFF_PARASITICS) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# ABSTRACT, NETLISTS AND PINS
$(HANDOFF_PHYSICAL) &: flow/handoff.tcl $(HANDOFF_COMMON)
	$(call handoff_step,physical,$(HANDOFF_RUN) flow/handoff.tcl)

# TIMING MODELS AND PARASITICS
# One session per corner, with that corner's Liberty alone. The slow corner's session also writes
# the functional SDC and the SPEF that the shift session reads.
$(HANDOFF_BASE)_%.lib $(HANDOFF_BASE)_%.spef: flow/handoff_timing.tcl $(HANDOFF_COMMON) $(HANDOFF_SDC)
	$(call handoff_step,$*,HANDOFF_CORNER=$* HANDOFF_MODE=func $(HANDOFF_RUN) flow/handoff_timing.tcl)

$(HANDOFF_BASE)_func.sdc: $(HANDOFF_BASE)_$(HANDOFF_SLOW).lib ;

$(HANDOFF_BASE)_shift.sdc: $(HANDOFF_BASE)_$(HANDOFF_SLOW).lib flow/handoff_timing.tcl $(HANDOFF_COMMON) $(HANDOFF_SDC)
	$(call handoff_step,shift,HANDOFF_CORNER=$(HANDOFF_SLOW) HANDOFF_MODE=shift $(HANDOFF_RUN) flow/handoff_timing.tcl)

# LAYOUT
$(HANDOFF_BASE).gds: $(HANDOFF_GDS) $(HANDOFF_DIR)/settings.txt
	$(call handoff_step,gds,cp $(HANDOFF_GDS) $@)

# ECO REVISION
# The same views from the ECO's own final database and GDS, into build/handoff/pcc_eco
handoff-eco:
	$(MAKE) handoff HANDOFF_REVISION=pcc_eco FLOW_OUT=$(ECO_BASE_FLOW) HANDOFF_DB=$(ECO_FLOW)/final.odb \
	  HANDOFF_GDS=$(ECO_FLOW)/final.gds

# SELF-TEST
# The parasitics check must reject a SPEF that leaves a loaded net out (tests/cases/handoff_spef_dropped_net.awk)
.PHONY: handoff-selftest
handoff-selftest: $(HANDOFF_BASE)_$(HANDOFF_SLOW).spef
	@mkdir -p $(HANDOFF_DIR)/selftest
	@awk -f tests/cases/handoff_spef_dropped_net.awk $< > $(HANDOFF_DIR)/selftest/dropped_net.spef
	@if HANDOFF_CORNER=$(HANDOFF_SLOW) HANDOFF_MODE=shift HANDOFF_SPEF_IN=$(HANDOFF_DIR)/selftest/dropped_net.spef \
	    $(HANDOFF_RUN) flow/handoff_timing.tcl > $(HANDOFF_DIR)/selftest/dropped_net.log 2>&1; then \
	  echo "HANDOFF SELFTEST FAIL: a SPEF without one loaded net passed the parasitics check"; exit 1; \
	fi
	@grep -q 'loaded drivers without parasitics' $(HANDOFF_DIR)/selftest/dropped_net.log || \
	  { tail -n 5 $(HANDOFF_DIR)/selftest/dropped_net.log; echo "HANDOFF SELFTEST FAIL: the check failed for another reason"; exit 1; }
	@echo "HANDOFF SELFTEST PASS: $$(grep -o '[0-9]* loaded drivers without parasitics' $(HANDOFF_DIR)/selftest/dropped_net.log) in the SPEF without its first net"
