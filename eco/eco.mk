# The functional ECO on release 1.1's routed database (release 1.2).
#
# rtl/, tb/ and model/ stay as release 1.1 has them; the ECO's changes are
# patches in eco/$(ECO)/, applied to a copy under build/eco/$(ECO)/src. A
# copied or patched file is rewritten only when its content changes, so that
# the steps that read it are not remade by its date.
ECO := backchannel_done
ECO_BUILD := build/eco/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.v tb/*.sv model/*.sv tests/unit/*)) views/coax_frontend_model.sv
ECO_RESULTS := build/flow/results/ihp-sg13g2/$(TOP)/$(ECO)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO) VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO_SRC)/,$(sort $(wildcard rtl/*.v)))"

.PHONY: eco-sources eco-synth

# the patched sources: a fresh copy is patched in a scratch folder, and each
# file replaces the one in $(ECO_SRC) only where it differs
eco-sources:
	@rm -rf $(ECO_BUILD)/scratch && mkdir -p $(ECO_BUILD)/scratch $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_BUILD)/scratch/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_BUILD)/scratch < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_BUILD)/scratch && find . -type f | sort | while read file; do \
	  mkdir -p ../src/$$(dirname $$file); \
	  cmp -s $$file ../src/$$file || cp $$file ../src/$$file; \
	done
	@rm -rf $(ECO_BUILD)/scratch
	@echo "eco-sources: $(ECO_SRC) holds release 1.1's sources with $(notdir $(ECO_PATCHES))"

# the patched RTL, synthesized with release 1.1's settings
eco-synth: eco-sources
	$(ECO_ORFS) synth

ECO_CONFIG := signoff/$(TOP)_eco.toml

.PHONY: eco-unit eco-bench eco-verify

# the unit benches on the patched sources
eco-unit: eco-sources
	bash $(ECO_SRC)/tests/unit/run.sh

# the top-level bench on the patched RTL, for every landing
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench -j $(JOBS)

# bench, mutants and coverage on the patched RTL
eco-verify: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/eco_verify -j $(JOBS)

# The ECO's database, in stages that run again only when the content of
# their inputs changes (eco/stage.sh). It starts from release 1.1's routed
# repair stage, 5_route.odb, which the finishing stages read; the final
# report's conversion of the coax wires would stop on 6_final.odb, where they
# are converted already. The finishing stages are release 1.1's own.
ECO_NETLIST := $(ECO_RESULTS)/1_2_yosys.v
ECO_EDIT := $(ECO_BUILD)/edit
ECO_REPAIR := $(ECO_BUILD)/repair
ECO_STAGE := eco/stage.sh
ECO_ROUTE_SCRIPTS := flow/eco_route.tcl flow/fastroute.tcl flow/antenna_buffers.tcl
ECO_SEAL_SCRIPTS := flow/active_fill.py flow/metal_fill.py flow/fill_layout.py
ECO_FINAL_OUTPUTS := $(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_1_merged.gds)

.PHONY: eco-build eco-edit eco-repair eco-finish

$(ECO_NETLIST): eco-synth

eco-edit: eco-synth eco
	$(ECO_STAGE) $(ECO_BUILD)/cones "$(ECO_NETLIST) eco/cones.tcl eco/$(ECO)/endpoints.txt" "$(ECO_BUILD)/cones.tcl" \
	  env ECO_NETLIST=$(CURDIR)/$(ECO_NETLIST) ECO_ENDPOINTS=eco/$(ECO)/endpoints.txt ECO_CONES=$(ECO_BUILD)/cones.tcl \
	  openroad -no_init -exit eco/cones.tcl
	$(ECO_STAGE) $(ECO_BUILD)/edit "$(RESULTS)/5_route.odb $(ECO_BUILD)/cones.tcl eco/apply.tcl $(ECO_ROUTE_SCRIPTS)" \
	  "$(ECO_EDIT)/5_1_edit.odb $(ECO_EDIT)/added.txt" \
	  sh -c 'mkdir -p $(ECO_EDIT) && ECO_DB=$(CURDIR)/$(RESULTS)/5_route.odb ECO_CONES=$(CURDIR)/$(ECO_BUILD)/cones.tcl \
	    ECO_PREFIX=eco_bcd ECO_OUTPUT=$(CURDIR)/$(ECO_EDIT)/5_1_edit.odb OR_SEED=4242 \
	    openroad -no_init -threads $(JOBS) -exit eco/apply.tcl > $(ECO_EDIT)/edit.log 2>&1; status=$$?; \
	    grep "^eco edit" $(ECO_EDIT)/edit.log; exit $$status'

# setup, hold, load and slew over the whole design on the flow's extraction
eco-repair: eco-edit
	$(ECO_STAGE) $(ECO_BUILD)/repair "$(ECO_EDIT)/5_1_edit.odb $(ECO_EDIT)/added.txt eco/repair.tcl flow/eco_extract.tcl \
	  flow/eco_hold.tcl flow/eco_split.tcl flow/layer_rc.tcl constraints/func.sdc $(ECO_ROUTE_SCRIPTS)" \
	  "$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc" \
	  sh -c 'mkdir -p $(ECO_REPAIR) && \
	    ECO_DB=$(CURDIR)/$(ECO_EDIT)/5_1_edit.odb ECO_SPEF_DIR=$(CURDIR)/$(ECO_REPAIR)/input \
	      openroad -no_init -threads $(JOBS) -exit flow/eco_extract.tcl > $(ECO_REPAIR)/extract.log 2>&1 && \
	    ECO_DB=$(CURDIR)/$(ECO_EDIT)/5_1_edit.odb ECO_SPEF_DIR=$(CURDIR)/$(ECO_REPAIR)/input \
	      ECO_HOLD_LIST=$(CURDIR)/$(ECO_REPAIR)/hold.txt \
	      openroad -no_init -threads $(JOBS) -exit flow/eco_hold.tcl > $(ECO_REPAIR)/hold.log 2>&1 && \
	    grep "^eco hold" $(ECO_REPAIR)/hold.log && \
	    ECO_DB=$(CURDIR)/$(ECO_EDIT)/5_1_edit.odb ECO_ADDED=$(CURDIR)/$(ECO_EDIT)/added.txt \
	      ECO_SPEF_DIR=$(CURDIR)/$(ECO_REPAIR)/input ECO_HOLD_LIST=$(CURDIR)/$(ECO_REPAIR)/hold.txt \
	      ECO_OUTPUT=$(CURDIR)/$(ECO_REPAIR)/5_route.odb OR_SEED=4242 \
	      openroad -no_init -threads $(JOBS) -exit eco/repair.tcl > $(ECO_REPAIR)/repair.log 2>&1; status=$$?; \
	    grep "^eco repair" $(ECO_REPAIR)/repair.log; [ $$status = 0 ] && \
	    mkdir -p $(ECO_RESULTS) && cp $(ECO_REPAIR)/5_route.odb $(ECO_REPAIR)/5_route.sdc $(ECO_RESULTS)/'

# release 1.1's final report, netlist, extraction and merged GDS
eco-finish: eco-repair
	$(ECO_STAGE) $(ECO_BUILD)/finish "$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(sort $(wildcard flow/*.mk flow/*.tcl constraints/*.sdc views/*))" \
	  "$(ECO_FINAL_OUTPUTS)" \
	  sh -c '$(ECO_ORFS) do-finish GDS_ALLOW_EMPTY="$(GDS_EMPTY_CELLS)" && $(ECO_ORFS) do-gds GDS_ALLOW_EMPTY="$(GDS_EMPTY_CELLS)"'

# seal ring and fill, with release 1.1's scripts
eco-build: eco-finish
	$(ECO_STAGE) $(ECO_BUILD)/seal "$(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.def $(ECO_SEAL_SCRIPTS)" \
	  "$(ECO_RESULTS)/6_final.gds" \
	  sh -c 'size=$$(awk "/^UNITS DISTANCE MICRONS/ { unit = \$$4 } /^DIEAREA/ { print \$$7 / unit }" $(ECO_RESULTS)/6_final.def) && \
	    $(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd input=$(ECO_RESULTS)/6_1_merged.gds \
	      -rd width=$$size -rd height=$$size -rd output=$(ECO_RESULTS)/6_2_sealed.gds && \
	    $(KLAYOUT_KIT) -r flow/active_fill.py -rd input=$(ECO_RESULTS)/6_2_sealed.gds -rd output=$(ECO_RESULTS)/6_3_active_fill.gds && \
	    $(KLAYOUT_KIT) -r flow/metal_fill.py -rd threads=$(JOBS) -rd input=$(ECO_RESULTS)/6_3_active_fill.gds \
	      -rd output=$(ECO_RESULTS)/6_3_metal_fill.gds && \
	    $(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd no_activ -rd output_file=$(ECO_RESULTS)/6_4_filled.gds \
	      $(ECO_RESULTS)/6_3_metal_fill.gds && \
	    cp -p $(ECO_RESULTS)/6_4_filled.gds $(ECO_RESULTS)/6_final.gds'

.PHONY: eco-signoff

# the ECO's sign-off, then the project's own checks of the ECO's database;
# release 1.1's final database is the frozen start
eco-signoff: views-check final eco-build
	signoff run $(ECO_CONFIG) -j $(JOBS); status=$$?; \
	$(MAKE) --no-print-directory own-checks OWN_RESULTS=$(ECO_RESULTS) OWN_SIGNOFF=build/signoff/$(TOP)_eco || status=1; \
	exit $$status

.PHONY: eco-except

# the frozen check's except list, from the edit's log, to be committed
eco-except: eco-edit
	$(PYTHON) eco/frozen_except.py $(ECO_EDIT)/edit.txt signoff/$(TOP)_eco.frozen.toml

.PHONY: eco-picture

# the ECO's die, and its changed region with the new cells outlined
eco-picture: final eco-build
	mkdir -p build/pictures
	ECO_START=$(RESULTS)/6_final.odb ECO_FINAL=$(ECO_RESULTS)/6_final.odb ECO_CELLS=$(ECO_BUILD)/new_cells.txt \
	  openroad -no_init -exit eco/new_cells.tcl
	klayout -zz -r scripts/layout_picture.py -rd input=$(ECO_RESULTS)/6_final.gds -rd output=build/pictures/eco_routed.png -rd size=800
	klayout -zz -r scripts/layout_picture.py -rd input=$(ECO_RESULTS)/6_final.gds -rd output=build/pictures/eco_region.png \
	  -rd size=1000 -rd marks=$(ECO_BUILD)/new_cells.txt -rd margin=20

.PHONY: eco-handoff

# the hand-off views of release 1.2, from the ECO's database, each read back
eco-handoff: eco-build
	$(MAKE) --no-print-directory handoff-views HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=build/handoff_eco \
	  MODEL_PACKAGES="$(ECO_SRC)/model/mookaite_model.sv $(ECO_SRC)/tb/frontend_stimulus_pkg.sv"
