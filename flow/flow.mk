# SETTINGS
FLOW_DESIGN ?= design.json
FLOW_OUT ?= build/flow
# Three flows fit side by side on the 15 cores of the build machine; a run repeats exactly only at the same count
FLOW_THREADS := 4
# ABC maps to a tighter delay than the clock, because it downsizes every path to its target and wires come later
SYNTH_PERIOD_PS := 8500
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
KLAYOUT ?= klayout

FLOW_TOP = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(FLOW_DESIGN)"))["top"])' 2>/dev/null)
FLOW_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN)"))["files"]))' 2>/dev/null)
FLOW_COMMON = flow/settings.tcl flow/common.tcl $(FLOW_OUT)/views.stamp $(FLOW_OUT)/tools.txt
# The stages read flow.sdc, which sources these two; the sign-off modes' func.sdc and shift.sdc are no stage's input
FLOW_SDC = constraints/clocks.sdc constraints/interfaces.sdc constraints/flow.sdc
FLOW_VERSIONS = $(FLOW_OUT)/tools.txt
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
OPENROAD_RUN = FLOW_OUT=$(FLOW_OUT) $(OPENROAD) -no_splash -no_init -threads $(FLOW_THREADS) -exit

# A stage reruns when the content of its inputs or its command changes, never on file dates alone.
# $(1) stage, $(2) input files, $(3) command
define flow_stage
	@mkdir -p $(FLOW_OUT)
	@hash=$$( { echo '$(3)'; sha256sum $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_OUT)/$(1).stamp ] && [ "$$(cat $(FLOW_OUT)/$(1).stamp)" = "$$hash" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  rm -f $(FLOW_OUT)/$(1).stamp; \
	  echo "flow: $(1) running, log in $(FLOW_OUT)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $(3) ) > $(FLOW_OUT)/$(1).log 2>&1; then \
	    tail -n 25 $(FLOW_OUT)/$(1).log; echo "flow: $(1) FAILED"; exit 1; \
	  fi; \
	  echo $$(( $$(date +%s) - start )) > $(FLOW_OUT)/$(1).seconds; \
	  echo "$$hash" > $(FLOW_OUT)/$(1).stamp; \
	  echo "flow: $(1) done in $$(cat $(FLOW_OUT)/$(1).seconds) s"; \
	fi
endef

.PHONY: flow-tools flow-views flow-synth flow-floorplan flow-scan flow-taps flow-pdn flow-place flow-repair flow-detail
.PHONY: flow-cts flow-route flow-route-repair flow-reroute flow-droute flow-route-eco flow-route-eco2 flow-route-final flow-finish flow-gds flow-final
.PHONY: flow-ci flow-early flow-picture flow-routed-picture flow-times check-floorplan check-floorplan-selftest
.PHONY: electrical-read-selftest check-gate-areas check-gate-areas-selftest

# TOOLS
flow-tools:
	@mkdir -p $(FLOW_OUT)
	@{ $(OPENROAD) -version; $(YOSYS) -V; } > $(FLOW_OUT)/tools.new 2>&1
	@cmp -s $(FLOW_OUT)/tools.new $(FLOW_VERSIONS) || mv $(FLOW_OUT)/tools.new $(FLOW_VERSIONS)
	@rm -f $(FLOW_OUT)/tools.new

# STAGES
flow-views: flow-tools
	$(call flow_stage,views,flow/sram_views.py $(SRAM_KIT)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  $(SRAM_KIT)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib,$(PYTHON) flow/sram_views.py $(FLOW_OUT)/views)

flow-synth: flow-views
	@test -n "$(FLOW_RTL)" || { echo "flow: $(FLOW_DESIGN) lists no RTL files"; exit 1; }
	$(call flow_stage,synth,flow/synth.tcl flow/settings.tcl $(FLOW_DESIGN) $(FLOW_RTL) $(FLOW_VERSIONS),\
	  FLOW_OUT=$(FLOW_OUT) SYNTH_TOP=$(FLOW_TOP) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) SYNTH_FILES="$(FLOW_RTL)" \
	  $(YOSYS) -q -l $(FLOW_OUT)/synth.yosys.log -c flow/synth.tcl)

flow-floorplan: flow-synth
	$(call flow_stage,floorplan,flow/floorplan.tcl flow/regions.tcl $(FLOW_COMMON) $(FLOW_OUT)/synth.v,\
	  $(OPENROAD_RUN) flow/floorplan.tcl)

flow-scan: flow-floorplan
	$(call flow_stage,scan,flow/scan.tcl $(FLOW_COMMON) $(FLOW_OUT)/floorplan.odb,$(OPENROAD_RUN) flow/scan.tcl)

flow-taps: flow-scan
	$(call flow_stage,taps,flow/taps.tcl $(FLOW_COMMON) $(FLOW_OUT)/scan.odb,$(OPENROAD_RUN) flow/taps.tcl)

flow-pdn: flow-taps
	$(call flow_stage,pdn,flow/pdn.tcl $(FLOW_COMMON) $(FLOW_OUT)/taps.odb,$(OPENROAD_RUN) flow/pdn.tcl)

flow-place: flow-pdn
	$(call flow_stage,place,flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_OUT)/pdn.odb,$(OPENROAD_RUN) flow/place.tcl)

flow-repair: flow-place
	$(call flow_stage,repair,flow/repair.tcl flow/sram_drivers.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_OUT)/place.odb,$(OPENROAD_RUN) flow/repair.tcl)

flow-detail: flow-repair
	$(call flow_stage,detail,flow/detail.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_OUT)/repair.odb,$(OPENROAD_RUN) flow/detail.tcl)

flow-cts: flow-detail
	$(call flow_stage,cts,flow/cts.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_OUT)/detail.odb,$(OPENROAD_RUN) flow/cts.tcl)

flow-route: flow-cts
	$(call flow_stage,route,flow/route.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_OUT)/cts.odb,$(OPENROAD_RUN) flow/route.tcl)

flow-route-repair: flow-route
	$(call flow_stage,route_repair,flow/route_repair.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_OUT)/route.odb,$(OPENROAD_RUN) flow/route_repair.tcl)

# The second full global route, in a process of its own
flow-reroute: flow-route-repair
	$(call flow_stage,reroute,flow/reroute.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_OUT)/route_repair.odb,$(OPENROAD_RUN) flow/reroute.tcl)

# Detailed routing has the machine to itself
flow-droute: flow-reroute
	$(call flow_stage,droute,flow/droute.tcl $(FLOW_COMMON) $(FLOW_OUT)/reroute.odb,\
	  FLOW_OUT=$(FLOW_OUT) $(OPENROAD) -no_splash -no_init -exit flow/droute.tcl)

# Sign-off's own parasitics of the detailed routes, then setup and hold repair on them as an ECO
ROUTE_ECO_INPUTS = flow/route_eco.tcl flow/guides.tcl flow/port_clocks.tcl $(FLOW_COMMON) $(FLOW_SDC) signoff/pcc.toml signoff/pcc.limits.toml
define route_eco_stage
	$(call flow_stage,$(2),$(ROUTE_ECO_INPUTS) $(FLOW_OUT)/$(1).odb,\
	  $(SIGNOFF) run signoff/pcc.toml --only parasitics -D flow=$(FLOW_OUT) -D stage=$(1) -j 3 --out $(FLOW_OUT)/$(1)_parasitics && \
	  ROUTE_ECO_IN=$(1) ROUTE_ECO_OUT=$(2) ROUTE_ECO_PARASITICS=$(FLOW_OUT)/$(1)_parasitics/parasitics \
	  FLOW_OUT=$(FLOW_OUT) $(OPENROAD) -no_splash -no_init -exit flow/route_eco.tcl)
endef

flow-route-eco: flow-droute
	$(call route_eco_stage,droute,route_eco)

# A second round on sign-off's parasitics of the first round's routes, for the hold misses that the first
# round's clock reroute leaves (run 23) and the setup paths that its new routes change
flow-route-eco2: flow-route-eco
	$(call route_eco_stage,route_eco,route_eco2)

# Hold on sign-off's parasitics of the routes handed on: extraction, hold repair and routing again, in rounds
# until an extraction shows no hold miss (flow/route_final.tcl)
flow-route-final: flow-route-eco2
	$(call flow_stage,route_final,flow/route_final.tcl flow/closure.tcl flow/guides.tcl $(FLOW_COMMON) $(FLOW_SDC) \
	  signoff/pcc.toml signoff/pcc.limits.toml $(FLOW_OUT)/route_eco2.odb,\
	  ROUTE_FINAL_IN=route_eco2 SIGNOFF=$(SIGNOFF) FLOW_OUT=$(FLOW_OUT) $(OPENROAD) -no_splash -no_init -exit flow/route_final.tcl)

flow-finish: flow-route-final
	$(call flow_stage,finish,flow/finish.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_OUT)/route_final.odb,$(OPENROAD_RUN) flow/finish.tcl)

# The technology file names its LEFs relative to the DEF's folder, so both sit in FLOW_OUT
SC_GDS = $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(SRAM_KIT)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
flow-gds: flow-finish
	$(call flow_stage,gds,$(FLOW_OUT)/final.def $(SC_GDS) $(SRAM_GDS) $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt,\
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    --output $(FLOW_OUT)/klayout.lyt --reference-dir $(FLOW_OUT) \
	    --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	      $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(FLOW_OUT))/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef && \
	  $(KLAYOUT) -zz -rd design_name=$(FLOW_TOP) -rd in_def=$(FLOW_OUT)/final.def -rd in_files="$(SC_GDS) $(SRAM_GDS)" \
	    -rd seal_file="" -rd out_file=$(FLOW_OUT)/final.gds -rd tech_file=$(FLOW_OUT)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py)

flow-final: flow-gds

# CHECKS
flow-early: flow-place
	signoff run signoff/pcc.toml --early $(FLOW_OUT)/place.odb

FLOORPLAN_CHECK = $(CHECK_OPENROAD) -python scripts/check_floorplan.py --scan-db $(FLOW_OUT)/scan.odb \
  --report $(FLOW_OUT)/floorplan.rpt --signoff signoff/pcc.toml --sources $(FLOW_OUT)/power_sources.toml

check-floorplan: flow-place
	$(FLOORPLAN_CHECK) --settings flow/settings.tcl --db $(FLOW_OUT)/place.odb

# A layout case edits a copy of the placed database, which must then fail with the given line.
# $(1) case name, $(2) required line (extended regular expression)
define floorplan_layout_case
	CASE_DB=$(FLOW_OUT)/place.odb CASE_OUT=$(CHECKS_OUT)/$(1).odb \
	  $(CHECK_OPENROAD) tests/cases/$(1).tcl > $(CHECKS_OUT)/$(1).edit.log
	$(call must_fail,$(1),$(FLOORPLAN_CHECK) --settings flow/settings.tcl --db $(CHECKS_OUT)/$(1).odb,$(2))
endef

check-floorplan-selftest: flow-place
	@mkdir -p $(CHECKS_OUT)
	$(call must_fail,floorplan_pin_wrong_edge,$(FLOORPLAN_CHECK) --settings tests/cases/floorplan_pin_wrong_edge.tcl \
	  --db $(FLOW_OUT)/place.odb,^FAIL settings: east pins)
	$(call must_fail,floorplan_wrong_utilization,$(FLOORPLAN_CHECK) --settings tests/cases/floorplan_wrong_utilization.tcl \
	  --db $(FLOW_OUT)/place.odb,^FAIL settings: core .* utilization at freeze)
	$(call floorplan_layout_case,floorplan_macro_wrong_row,^FAIL rows: middle row .* holds u_sram_w0 u_sram_v1)
	$(call floorplan_layout_case,floorplan_gap_narrowed,^FAIL gap: u_sram_m0 east to u_sram_m1 west 50)
	$(call floorplan_layout_case,floorplan_channel_blocked,^FAIL channel: .* under u_sram_v0. 0 of 3 beside the halo)
	$(call floorplan_layout_case,floorplan_channel_third_row_blocked,^FAIL channel: .* under u_sram_v0. 2 of 3 beside the halo)
	$(call must_fail,floorplan_channel_rows_one,$(FLOORPLAN_CHECK) --settings tests/cases/floorplan_channel_rows_one.tcl \
	  --db $(FLOW_OUT)/place.odb,^FAIL settings: 1 channel rows)
	$(call must_fail,floorplan_channel_rows_two,$(FLOORPLAN_CHECK) --settings tests/cases/floorplan_channel_rows_two.tcl \
	  --db $(FLOW_OUT)/place.odb,^FAIL settings: 2 channel rows)
	$(call floorplan_layout_case,floorplan_band_blocked,^FAIL band: u_sram_w1 west edge)

# Every input pin of the LEFs that the flow reads states an antenna gate area (scripts/check_gate_areas.py):
# the flow's copy of the SRAM abstract adds 0.06 um2 to each input, which the kit's LEF lacks
GATE_AREA_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(FLOW_OUT)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
check-gate-areas: flow-views
	$(PYTHON) scripts/check_gate_areas.py $(GATE_AREA_LEFS)

# The kit's own SRAM abstract must fail it
check-gate-areas-selftest:
	@mkdir -p $(CHECKS_OUT)
	$(call must_fail,gate_areas_kit_sram,$(PYTHON) scripts/check_gate_areas.py $(SRAM_KIT)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef,^FAIL gate areas: 59 of 59 input pins)

# The reader of the slew and capacitance reports that route_final writes and the ECO layout compares
# must stop on a violator line that it cannot parse
electrical-read-selftest: flow-place
	@mkdir -p $(CHECKS_OUT)
	$(call must_fail,electrical_unparsed,ELECTRICAL_REPORT=tests/cases/electrical_unparsed.rpt $(CHECK_OPENROAD) \
	  flow/electrical_read.tcl,^Error: .*closure: unparsed line .*_66076_/A1)

flow-ci: flow-place check-floorplan check-floorplan-selftest electrical-read-selftest check-gate-areas check-gate-areas-selftest \
  check-macro-drc-selftest flow-early flow-times

flow-times:
	@for stage in synth floorplan scan taps pdn place repair detail cts route route_repair reroute droute route_eco route_eco2 route_final finish gds; do \
	  test -f $(FLOW_OUT)/$$stage.seconds && echo "flow: $$stage took $$(cat $(FLOW_OUT)/$$stage.seconds) s"; \
	done; true

# PICTURE
# PICTURE_CONGESTION=$(FLOW_OUT)/route_congestion.rpt marks the cells that global routing left overflowing
PICTURE_CONGESTION ?=
flow-picture: flow-detail
	$(KLAYOUT) -b -r flow/layout_picture.py -rd layout=$(FLOW_OUT)/detail.def \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(FLOW_OUT))/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
	  -rd congestion=$(PICTURE_CONGESTION) -rd out=$(FLOW_OUT)/pcc_placed.png

# The routed layout from the GDS: met1 blue, met2 red, met3 green, met4 ochre, met5 violet
flow-routed-picture: flow-gds
	$(KLAYOUT) -zz -rd gds=$(FLOW_OUT)/final.gds -rd out=$(FLOW_OUT)/pcc_routed.png -r flow/routed_picture.py
