# Metal-only change on a routed final database (eco/metal/): release 2.1,
# the back-channel control register (eco/bc_control/), on revision 2.0's
# final database. rtl/, tb/, model/ and tests/unit/ stay as revision 2.0 has
# them; the change's patches apply to a copy in build/metal/bc_control/src.
# METAL_START_RESULTS (a folder with 6_final.odb, .spef and .sdc),
# METAL_CHANGE, METAL_VARIANT, METAL_BUILD and METAL_WORK (the flow's work
# folder) point the same steps at another start or change.
METAL_NAME := bc_control
METAL_START_RESULTS ?= $(RESULTS)
METAL_START = $(METAL_START_RESULTS)/6_final.odb
METAL_CHANGE ?= eco/$(METAL_NAME)/change.tcl
METAL_VARIANT ?= $(METAL_NAME)
METAL_BUILD ?= build/metal/$(METAL_NAME)
METAL_WORK ?= build/flow
METAL_RESULTS = $(METAL_WORK)/results/ihp-sg13g2/$(TOP)/$(METAL_VARIANT)
METAL_ORFS = $(ORFS) WORK_HOME=$(CURDIR)/$(METAL_WORK) FLOW_VARIANT=$(METAL_VARIANT)

# the patched sources: a fresh copy is patched in a scratch folder, and each
# file replaces the one in METAL_SRC only where it differs, so that the steps
# that read it are not remade by its date
METAL_SRC := build/metal/$(METAL_NAME)/src
METAL_PATCHES := $(sort $(wildcard eco/$(METAL_NAME)/*.patch))
METAL_COPIED := $(sort $(wildcard rtl/*.v tb/*.sv model/*.sv tests/unit/*)) views/coax_frontend_model.sv

.PHONY: metal-sources metal-synth metal-unit metal-bench metal-verify

metal-sources:
	@rm -rf $(METAL_SRC).scratch && mkdir -p $(METAL_SRC).scratch $(METAL_SRC)
	@cp --parents $(METAL_COPIED) $(METAL_SRC).scratch/
	@for patch in $(METAL_PATCHES); do \
	  patch -s -p1 -d $(METAL_SRC).scratch < $$patch || { echo "metal-sources: $$patch does not apply"; exit 1; }; \
	done
	@cd $(METAL_SRC).scratch && find . -type f -not -name '*.orig' | sort | while read file; do \
	  mkdir -p ../src/$$(dirname $$file); \
	  cmp -s $$file ../src/$$file || cp $$file ../src/$$file; \
	done
	@rm -rf $(METAL_SRC).scratch
	@echo "metal-sources: $(METAL_SRC) holds revision 2.0's sources with $(notdir $(METAL_PATCHES))"

# the patched RTL, synthesized with revision 2.0's settings; its netlist and
# synthesized database are the change's own
metal-synth: metal-sources
	$(METAL_ORFS) synth VERILOG_FILES="$(addprefix $(CURDIR)/$(METAL_SRC)/,$(sort $(wildcard rtl/*.v)))"

# the unit benches on the patched sources
metal-unit: metal-sources
	bash $(METAL_SRC)/tests/unit/run.sh

# the top-level bench, and bench, mutants and coverage, on the patched RTL
metal-bench: metal-sources
	signoff run $(METAL_CONFIG) --only lock,design,bench --out build/signoff/$(METAL_NAME)_bench -j $(JOBS)

metal-verify: metal-sources
	signoff run $(METAL_CONFIG) --only lock,design,rebuilt,bench,mutants,coverage --out build/signoff/$(METAL_NAME)_verify -j $(JOBS)
METAL_EDIT = $(METAL_BUILD)/edit
METAL_STAGE := eco/stage.sh
METAL_SCRIPTS := $(addprefix eco/metal/,edit.sh apply.tcl spares.tcl route.tcl wiring.tcl timing.tcl) \
                 flow/fastroute.tcl flow/antenna_buffers.tcl flow/eco_extract.tcl scripts/chip_timing.tcl \
                 $(wildcard constraints/*.sdc)

.PHONY: metal-dry-run metal-edit metal-finish metal-build metal-compare

# the change's connections without the route: each spare taken, by function
# and island, and its distance from its loads
metal-dry-run:
	mkdir -p $(METAL_BUILD)/dry_run
	METAL_DRY_RUN=1 METAL_START=$(CURDIR)/$(METAL_START) METAL_CHANGE="$(abspath $(METAL_CHANGE))" \
	  METAL_OUTPUT=$(CURDIR)/$(METAL_BUILD)/dry_run/5_route.odb \
	  openroad -no_init -threads $(JOBS) -exit eco/metal/apply.tcl > $(METAL_BUILD)/dry_run/apply.log 2>&1; \
	status=$$?; grep -E "^eco metal" $(METAL_BUILD)/dry_run/apply.log; exit $$status

# the change in rounds (eco/metal/edit.sh), each timed at both corners in
# func, shift and capture
metal-edit:
	$(METAL_STAGE) $(METAL_EDIT)/stage "$(METAL_START) $(METAL_START_RESULTS)/6_final.spef $(METAL_CHANGE) $(METAL_SCRIPTS)" \
	  "$(addprefix $(METAL_EDIT)/,5_route.odb rerouted.txt change.txt used_spares.txt timing.txt)" \
	  eco/metal/edit.sh $(METAL_START) $(METAL_EDIT) $(JOBS) $(METAL_CHANGE)

# The flow's final report, netlist, extraction and merged GDS in the variant.
# The start is a final database, whose nets were renamed and whose coax wires
# were converted already, so the final report's own hook, which would
# convert them again and stop, is left out.
METAL_FINAL_OUTPUTS = $(addprefix $(METAL_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_1_merged.gds)

metal-finish: metal-synth metal-edit
	$(METAL_STAGE) $(METAL_BUILD)/finish "$(METAL_EDIT)/5_route.odb $(METAL_START_RESULTS)/6_final.sdc $(METAL_RESULTS)/1_2_yosys.v \
	  $(sort $(wildcard flow/*.mk constraints/*.sdc views/*))" \
	  "$(METAL_FINAL_OUTPUTS)" \
	  sh -c 'mkdir -p $(METAL_RESULTS) && cp $(METAL_EDIT)/5_route.odb $(METAL_RESULTS)/5_route.odb && \
	    cp $(METAL_START_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc && \
	    $(METAL_ORFS) $(CURDIR)/$(METAL_WORK)/views/sg13g2_io_analog.lib && \
	    $(METAL_ORFS) do-finish PRE_FINAL_REPORT_TCL= GDS_ALLOW_EMPTY="$(GDS_EMPTY_CELLS)" && \
	    $(METAL_ORFS) do-gds GDS_ALLOW_EMPTY="$(GDS_EMPTY_CELLS)"'

# seal ring and fill, as the release's own finishing does them
metal-build: metal-finish
	$(METAL_STAGE) $(METAL_BUILD)/seal "$(METAL_RESULTS)/6_1_merged.gds $(METAL_RESULTS)/6_final.def flow/active_fill.py flow/metal_fill.py flow/fill_layout.py" \
	  "$(METAL_RESULTS)/6_final.gds" \
	  sh -c 'size=$$(awk "/^UNITS DISTANCE MICRONS/ { unit = \$$4 } /^DIEAREA/ { print \$$7 / unit }" $(METAL_RESULTS)/6_final.def) && \
	    $(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd input=$(METAL_RESULTS)/6_1_merged.gds \
	      -rd width=$$size -rd height=$$size -rd output=$(METAL_RESULTS)/6_2_sealed.gds && \
	    $(KLAYOUT_KIT) -r flow/active_fill.py -rd input=$(METAL_RESULTS)/6_2_sealed.gds -rd output=$(METAL_RESULTS)/6_3_active_fill.gds && \
	    $(KLAYOUT_KIT) -r flow/metal_fill.py -rd threads=$(JOBS) -rd input=$(METAL_RESULTS)/6_3_active_fill.gds \
	      -rd output=$(METAL_RESULTS)/6_3_metal_fill.gds && \
	    $(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd no_activ -rd output_file=$(METAL_RESULTS)/6_4_filled.gds \
	      $(METAL_RESULTS)/6_3_metal_fill.gds && \
	    cp -p $(METAL_RESULTS)/6_4_filled.gds $(METAL_RESULTS)/6_final.gds'

# nets rerouted, nets held with identical wiring, and cells added, removed,
# resized and moved, on the final database against the start
metal-compare: metal-finish
	METAL_START=$(METAL_START) METAL_FINAL=$(METAL_RESULTS)/6_final.odb METAL_REROUTED=$(METAL_EDIT)/rerouted.txt \
	  openroad -no_init -exit eco/metal/compare.tcl

# every GDS layer but Metal1 to Metal5 and Via1 to Via4 of the sealed and
# filled GDS against the start's, so that the masks below Metal1 and above
# Metal5 can be reused
METAL_START_GDS ?= $(dir $(METAL_START))6_final.gds

metal-base-layers: metal-build
	klayout -b -r eco/metal/base_layers.py -rd start=$(METAL_START_GDS) -rd final=$(METAL_RESULTS)/6_final.gds -rd threads=$(JOBS)

# Release 2.1's sign-off. The configuration's paths follow METAL_RESULTS and
# METAL_START.
METAL_CONFIG := signoff/$(TOP)_metal.toml
METAL_SIGNOFF = signoff run $(METAL_CONFIG) -D results=$(METAL_RESULTS) -D start=$(METAL_START) -j $(JOBS)
METAL_SIGNOFF_OUT ?= build/signoff/$(TOP)_metal

.PHONY: metal-timing metal-own-checks metal-signoff-run metal-signoff

# timing alone, while working
metal-timing: metal-build
	$(METAL_SIGNOFF) --only timing --out build/signoff/$(METAL_NAME)_timing

# the project's own checks of the change's database, the floorplan and scan
# checks with its list of used spares and revision 2.0's database beside it
metal-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_RESULTS=$(METAL_RESULTS) OWN_SIGNOFF=$(METAL_SIGNOFF_OUT) \
	  OWN_ENV="METAL_USED_SPARES=$(CURDIR)/$(METAL_EDIT)/used_spares.txt METAL_START_DB=$(CURDIR)/$(METAL_START) REVISION_VALUE=0x0201"

# release 2.1's sign-off, then its comparison with the start, its base layers
# and the project's own checks, each run whatever the others give
metal-signoff-run: metal-sources metal-build
	$(METAL_SIGNOFF) --out $(METAL_SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory metal-compare || status=1; \
	$(MAKE) --no-print-directory metal-base-layers || status=1; \
	exit $$status

metal-signoff:
	status=0; \
	$(MAKE) --no-print-directory metal-signoff-run || status=1; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	exit $$status

# Planted fault: the change with link 3's clear gate left out of the
# netlist, which equiv must reject against the patched synthesis. The edit's
# routed database stands in for the final one, since equiv reads only the
# netlist.
METAL_FAULT_BUILD := build/metal/fault_link3
METAL_FAULT_RESULTS := $(METAL_FAULT_BUILD)/results

.PHONY: metal-fault-equiv

metal-fault-equiv: metal-sources metal-synth
	eco/metal/edit.sh $(METAL_START) $(METAL_FAULT_BUILD)/edit $(JOBS) $(METAL_CHANGE) tests/faults/link3_clear_missing.tcl
	mkdir -p $(METAL_FAULT_RESULTS)
	cp $(METAL_FAULT_BUILD)/edit/5_route.odb $(METAL_FAULT_RESULTS)/6_final.odb
	cp $(METAL_RESULTS)/1_2_yosys.v $(METAL_FAULT_RESULTS)/
	signoff run $(METAL_CONFIG) -D results=$(METAL_FAULT_RESULTS) -D start=$(METAL_START) -j $(JOBS) \
	  --only lock,design,equiv --out build/signoff/$(METAL_NAME)_fault_equiv; \
	$(PYTHON) -c 'import json, sys; status = json.load(open(sys.argv[1]))["checks"]["equiv"]["status"]; \
	  print("metal-fault-equiv: equiv", status); sys.exit(status != "fail")' build/signoff/$(METAL_NAME)_fault_equiv/report.json

.PHONY: metal-handoff metal-picture

# release 2.1's hand-off views from its final database, each read back
metal-handoff: metal-build
	$(MAKE) --no-print-directory handoff-views HANDOFF_RESULTS=$(METAL_RESULTS) HANDOFF_DIR=build/handoff_$(METAL_NAME) \
	  MODEL_PACKAGES="$(METAL_SRC)/model/mookaite_model.sv $(METAL_SRC)/tb/frontend_stimulus_pkg.sv"

# release 2.1's GDS with the used spares marked, from the edit's list
metal-picture: metal-build
	mkdir -p build/pictures
	METAL_FINAL=$(METAL_RESULTS)/6_final.odb METAL_USED=$(METAL_EDIT)/used_spares.txt METAL_MARKS=build/pictures/used_spares.txt \
	  openroad -no_init -exit eco/metal/used_marks.tcl
	klayout -zz -r scripts/layout_picture.py -rd input=$(METAL_RESULTS)/6_final.gds -rd output=build/pictures/$(METAL_NAME)_spares.png \
	  -rd size=1000 -rd marks=build/pictures/used_spares.txt -rd margin=20
