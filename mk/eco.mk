# SETTINGS
ECO_OUT = build/eco
ECO_SOURCES = $(ECO_OUT)/src
ECO_PATCHES = eco/pcc_eco.patch
ECO_CONFIG = signoff/pcc_eco.toml
ECO_DESIGN = design_eco.json
ECO_CORES = 4
# The layout's own thread count, as the base flow's routing stages; its router runs take the longest
ECO_LAYOUT_THREADS = 14
ECO_BASE_FLOW ?= build/flow
ECO_FLOW = $(ECO_OUT)/flow
ECO_SIGNOFF_OUT = build/signoff/pcc_eco
# ECO_DETAILED_ROUTE=0 stops the stage after global routing, for work on the patch alone
ECO_DETAILED_ROUTE ?= 1
# ECO_HELD_ROUTE=1: each router run in a process of its own that holds every net with wires and routes
# only the changed nets (eco/held_route.tcl); 0: the router in the stage's own session, over every net
ECO_HELD_ROUTE ?= 1
# Iterations 0 to 3 of each router run
ECO_ROUTE_ITERATIONS ?= 3
# Clock leaf and place of the new registers: bus, ungated_bus, ungated_loads or ungated_middle (eco/layout.tcl)
ECO_REGISTER_LEAF ?= ungated_middle

.PHONY: eco-sources eco-cases eco-bench eco-function eco-synth eco-points eco-layout eco-gds eco-signoff

# PATCHED SOURCES
# The frozen rtl/ and tb/ are copied and the copy is patched. A hunk that
# does not apply exactly, with no fuzz, stops the target.
eco-sources:
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	cp -R rtl tb $(ECO_SOURCES)/
	@for patch_file in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch_file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) \
	    -i $(CURDIR)/$$patch_file || { echo "eco: $$patch_file does not apply to rtl/ and tb/"; exit 1; }; \
	done
	@if find $(ECO_SOURCES) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "eco: rejected hunks in $(ECO_SOURCES)"; exit 1; fi
	@$(PYTHON) -c 'import json, os, sys; d = json.load(open("$(ECO_DESIGN)")); \
	  missing = [f for f in d["files"] + d["bench"]["files"] if not os.path.exists(f)]; \
	  print("eco: missing " + " ".join(missing)) if missing else None; sys.exit(1 if missing else 0)'

# VECTORS
eco-cases:
	$(PYTHON) model/make_eco_cases.py

# FUNCTION
eco-bench: eco-sources
	$(SIGNOFF) run -j $(ECO_CORES) $(ECO_CONFIG) --only lock,design,bench --out $(ECO_OUT)/bench

eco-function: eco-sources
	$(SIGNOFF) run -j $(ECO_CORES) $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_OUT)/function

# PATCH POINTS
# Both revisions are synthesized alike, then the changed registers' fan-in
# cones are compared and the base netlist is searched for the points where
# the patch attaches. The search uses z3 from the machine's packages.
ECO_SYNTH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

eco-synth: eco-sources
	@mkdir -p $(ECO_OUT)/synth/base $(ECO_OUT)/synth/patched
	TMPDIR=/tmp ECO_SYNTH_OUT=$(ECO_OUT)/synth/base ECO_SYNTH_FILES="$(ECO_SYNTH_FILES)" \
	  $(YOSYS) -q -l $(ECO_OUT)/synth/base/synth.log -c eco/synth.tcl
	cd $(ECO_SOURCES) && TMPDIR=/tmp ECO_SYNTH_OUT=$(abspath $(ECO_OUT)/synth/patched) ECO_SYNTH_FILES="$(ECO_SYNTH_FILES)" \
	  $(YOSYS) -q -l $(abspath $(ECO_OUT)/synth/patched/synth.log) -c $(abspath eco/synth.tcl)

eco-points: eco-synth
	$(PYTHON) eco/patch_points.py --base $(ECO_OUT)/synth/base --patched $(ECO_OUT)/synth/patched \
	  --out $(ECO_OUT)/points

# LAYOUT
# The stage edits the base's routed database and writes its own FLOW_OUT. It reruns when the content
# of any input changes, as the base flow's stages do.
ECO_LAYOUT_INPUTS = eco/layout.tcl eco/held_route.tcl eco/held_rects.py eco/netlist_patch.py flow/guides.tcl flow/closure.tcl flow/settings.tcl flow/common.tcl $(FLOW_SDC) \
  signoff/pcc_eco.toml signoff/pcc_eco.limits.toml \
  $(ECO_BASE_FLOW)/final.odb $(ECO_BASE_FLOW)/route_final_electrical.rpt $(ECO_BASE_FLOW)/views.stamp $(ECO_BASE_FLOW)/tools.txt \
  $(ECO_OUT)/synth/patched/cells.json $(ECO_OUT)/points/report.json

eco-layout: FLOW_OUT = $(ECO_FLOW)
eco-layout: eco-points
	$(call flow_stage,layout,$(ECO_LAYOUT_INPUTS),\
	  FLOW_OUT=$(ECO_FLOW) ECO_BASE_FLOW=$(ECO_BASE_FLOW) ECO_SYNTH=$(ECO_OUT)/synth/patched ECO_POINTS=$(ECO_OUT)/points \
	  ECO_DETAILED_ROUTE=$(ECO_DETAILED_ROUTE) ECO_HELD_ROUTE=$(ECO_HELD_ROUTE) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_REGISTER_LEAF=$(ECO_REGISTER_LEAF) \
	  PYTHON=$(PYTHON) SIGNOFF=$(SIGNOFF) OPENROAD=$(OPENROAD) ECO_HELD_THREADS=$(ECO_LAYOUT_THREADS) \
	  $(OPENROAD) -no_splash -no_init -threads $(ECO_LAYOUT_THREADS) -exit eco/layout.tcl)

# The same stream-out as the base's flow-gds, with the base's SRAM abstract
eco-gds: FLOW_OUT = $(ECO_FLOW)
eco-gds: eco-layout
	$(call flow_stage,gds,$(ECO_FLOW)/final.def $(SC_GDS) $(SRAM_GDS) $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt,\
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    --output $(ECO_FLOW)/klayout.lyt --reference-dir $(ECO_FLOW) \
	    --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	      $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(ECO_BASE_FLOW))/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef && \
	  $(KLAYOUT) -zz -rd design_name=$(FLOW_TOP) -rd in_def=$(ECO_FLOW)/final.def -rd in_files="$(SC_GDS) $(SRAM_GDS)" \
	    -rd seal_file="" -rd out_file=$(ECO_FLOW)/final.gds -rd tech_file=$(ECO_FLOW)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py)

# SIGN-OFF
ECO_SIGNOFF_RUN = $(SIGNOFF) run -j $(ECO_CORES) $(ECO_CONFIG) -D flow=$(ECO_BASE_FLOW) --record --out $(ECO_SIGNOFF_OUT)

eco-signoff: eco-sources eco-gds
	$(ECO_SIGNOFF_RUN)
