# SETTINGS
CHECKS_OUT ?= build/checks
CHECK_DB ?= $(FLOW_OUT)/place.odb
CHECK_NETLIST ?= $(CHECKS_OUT)/$(notdir $(basename $(CHECK_DB))).v
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_CHAINS ?= $(FLOW_OUT)/scan_chains.txt
PASSTHROUGH_NETLIST ?= $(CHECK_NETLIST)
UTILIZATION_START_DB ?= $(FLOW_OUT)/scan.odb
UTILIZATION_DB ?= $(FLOW_OUT)/place.odb
UTILIZATION_REPORT ?= $(FLOW_OUT)/floorplan.rpt
INSERTION_DB ?= $(FLOW_OUT)/place.odb
INSERTION_SPEF ?=
CHECK_OPENROAD = FLOW_OUT=$(FLOW_OUT) $(OPENROAD) -no_splash -no_init -threads 1 -exit

.PHONY: check-own check-own-selftest check-scan-shift check-scan-shift-selftest check-utilization
.PHONY: check-utilization-selftest check-insertion check-insertion-selftest check-passthrough check-passthrough-selftest

# A bad input must make its check fail with the given line, or the selftest fails.
# $(1) case name, $(2) check command, $(3) required line (extended regular expression)
define must_fail
	@if $(2) > $(CHECKS_OUT)/$(1).log 2>&1; then \
	  cat $(CHECKS_OUT)/$(1).log; echo "selftest: $(1) passed, but it must fail"; exit 1; \
	fi
	@grep -E '$(3)' $(CHECKS_OUT)/$(1).log || { \
	  tail -n 30 $(CHECKS_OUT)/$(1).log; echo "selftest: $(1) failed, but not on the expected line"; exit 1; }
	@echo "selftest: $(1) is rejected as it must be"
endef

# NETLIST
$(CHECKS_OUT)/%.v: $(FLOW_OUT)/%.odb
	@mkdir -p $(CHECKS_OUT)
	echo 'write_verilog $@' | $(CHECK_OPENROAD) -db $< /dev/stdin

# SCAN SHIFT
check-scan-shift: $(SCAN_NETLIST)
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_WORK=$(CHECKS_OUT)/scan_shift $(CHECK_OPENROAD) scripts/check_scan_shift.tcl

check-scan-shift-selftest: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_OUT)
	CASE_NETLIST=$(SCAN_NETLIST) CASE_OUT=$(CHECKS_OUT)/scan_broken_chain.v \
	  $(CHECK_OPENROAD) tests/cases/scan_broken_chain.tcl > $(CHECKS_OUT)/scan_broken_chain.edit.log
	$(call must_fail,scan_broken_chain,SCAN_NETLIST=$(CHECKS_OUT)/scan_broken_chain.v \
	  SCAN_WORK=$(CHECKS_OUT)/scan_broken_chain $(CHECK_OPENROAD) scripts/check_scan_shift.tcl,^FAIL scan_in_core\[[0-9]+\]: chain broken)
	CASE_NETLIST=$(SCAN_NETLIST) CASE_OUT=$(CHECKS_OUT)/scan_enable_tied_low.v \
	  $(CHECK_OPENROAD) tests/cases/scan_enable_tied_low.tcl > $(CHECKS_OUT)/scan_enable_tied_low.edit.log
	$(call must_fail,scan_enable_tied_low,SCAN_NETLIST=$(CHECKS_OUT)/scan_enable_tied_low.v \
	  SCAN_WORK=$(CHECKS_OUT)/scan_enable_tied_low $(CHECK_OPENROAD) scripts/check_scan_shift.tcl,^scan_in_dec .* FAIL)

# UTILIZATION
UTILIZATION_CHECK = $(CHECK_OPENROAD) -python scripts/check_utilization.py --settings flow/settings.tcl \
  --report $(UTILIZATION_REPORT)

check-utilization:
	$(UTILIZATION_CHECK) --scan-db $(UTILIZATION_START_DB) --db $(UTILIZATION_DB)

check-utilization-selftest:
	@mkdir -p $(CHECKS_OUT)
	CASE_DB=$(UTILIZATION_START_DB) CASE_OUT=$(CHECKS_OUT)/utilization_wide_halo.odb \
	  $(CHECK_OPENROAD) tests/cases/utilization_wide_halo.tcl > $(CHECKS_OUT)/utilization_wide_halo.edit.log
	$(call must_fail,utilization_wide_halo,$(UTILIZATION_CHECK) --scan-db $(CHECKS_OUT)/utilization_wide_halo.odb \
	  --db $(CHECKS_OUT)/utilization_wide_halo.odb,^FAIL placeable area: rows of .* cover [1-9])
	CASE_DB=$(UTILIZATION_START_DB) CASE_OUT=$(CHECKS_OUT)/utilization_before_scan.odb \
	  $(CHECK_OPENROAD) tests/cases/utilization_before_scan.tcl > $(CHECKS_OUT)/utilization_before_scan.edit.log
	$(call must_fail,utilization_before_scan,$(UTILIZATION_CHECK) --scan-db $(CHECKS_OUT)/utilization_before_scan.odb \
	  --db $(CHECKS_OUT)/utilization_before_scan.odb,^FAIL starting utilization)

# CLOCK INSERTION DELAY
check-insertion:
	INSERTION_DB=$(INSERTION_DB) INSERTION_SPEF=$(INSERTION_SPEF) $(CHECK_OPENROAD) scripts/check_insertion.tcl

# The delay line sits on the database alone, so the SPEF of the good design does not apply to it
check-insertion-selftest:
	@mkdir -p $(CHECKS_OUT)
	CASE_DB=$(INSERTION_DB) CASE_OUT=$(CHECKS_OUT)/insertion_delay_line.odb \
	  $(CHECK_OPENROAD) tests/cases/insertion_delay_line.tcl > $(CHECKS_OUT)/insertion_delay_line.edit.log
	$(call must_fail,insertion_delay_line,INSERTION_DB=$(CHECKS_OUT)/insertion_delay_line.odb \
	  $(CHECK_OPENROAD) scripts/check_insertion.tcl,^FAIL largest insertion delay)

# PASS-THROUGH STAGES
check-passthrough: $(PASSTHROUGH_NETLIST)
	PASSTHROUGH_NETLIST=$(PASSTHROUGH_NETLIST) $(CHECK_OPENROAD) scripts/check_passthrough.tcl

check-passthrough-selftest: $(PASSTHROUGH_NETLIST)
	@mkdir -p $(CHECKS_OUT)
	CASE_NETLIST=$(PASSTHROUGH_NETLIST) CASE_OUT=$(CHECKS_OUT)/passthrough_third_stage.v \
	  $(CHECK_OPENROAD) tests/cases/passthrough_third_stage.tcl > $(CHECKS_OUT)/passthrough_third_stage.edit.log
	$(call must_fail,passthrough_third_stage,PASSTHROUGH_NETLIST=$(CHECKS_OUT)/passthrough_third_stage.v \
	  $(CHECK_OPENROAD) scripts/check_passthrough.tcl,^FAIL pt_in_data\[17\]: reaches pt_out_data\[17\] after 3 stages)

# THE KIT'S DECK OVER THE SRAMS (scripts/check_macro_drc.sh)
# The sign-off command's drc takes the kit's SRAMs as black boxes; this runs the kit's back-end rules on clips
# of the GDS over each SRAM with its own layout. The self-test's case (tests/cases/macro_drc_cut_faults.py)
# holds two SRAMs, one with overlapping via2 cuts and close via3 cuts over it: that clip must fail and the
# other pass.
MACRO_DRC_GDS ?= $(FLOW_OUT)/final.gds
SRAM_GDS_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
.PHONY: check-macro-drc check-macro-drc-selftest

check-macro-drc:
	scripts/check_macro_drc.sh $(MACRO_DRC_GDS) $(CHECKS_OUT)/macro_drc

check-macro-drc-selftest:
	@mkdir -p $(CHECKS_OUT)
	$(KLAYOUT) -b -r tests/cases/macro_drc_cut_faults.py -rd sram=$(SRAM_GDS_KIT) \
	  -rd out=$(CHECKS_OUT)/macro_drc_cut_faults.gds > $(CHECKS_OUT)/macro_drc_cut_faults.edit.log 2>&1
	$(call must_fail,macro_drc_cut_faults,scripts/check_macro_drc.sh $(CHECKS_OUT)/macro_drc_cut_faults.gds \
	  $(CHECKS_OUT)/macro_drc_case,^clip_1 .*FAIL.*via2\.1a 1 .*via3\.2 1)
	@grep -E '^clip_0 .*: pass, 0 markers' $(CHECKS_OUT)/macro_drc_cut_faults.log || { \
	  echo "selftest: macro_drc_cut_faults failed the clean SRAM's clip too"; exit 1; }

# ALL OWN CHECKS
# Every check runs even when an earlier one fails, and the last line counts them
check-own check-own-selftest:
	@passed=0; failed=0; \
	for target in $(if $(filter %-selftest,$@),$(addsuffix -selftest,$(OWN_CHECKS)),$(OWN_CHECKS)); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$@: $$target FAILED"; fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

OWN_CHECKS = check-scan-shift check-utilization check-insertion check-passthrough check-macro-drc
