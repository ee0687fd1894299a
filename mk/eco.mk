# SETTINGS
ECO_OUT = build/eco
ECO_SOURCES = $(ECO_OUT)/src
ECO_PATCHES = eco/pcc_eco.patch
ECO_CONFIG = signoff/pcc_eco.toml
ECO_DESIGN = design_eco.json
ECO_CORES = 4

.PHONY: eco-sources eco-cases eco-bench eco-function eco-synth eco-points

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
