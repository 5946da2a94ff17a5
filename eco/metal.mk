# Metal-only change on a routed final database (eco/metal/). The start is
# revision 2.0's final database, the one that its sign-off reads;
# METAL_START_RESULTS (a folder with 6_final.odb, .spef, .sdc and
# 1_2_yosys.v), METAL_CHANGE, METAL_VARIANT, METAL_BUILD and METAL_WORK (the
# flow's work folder) point the same steps at another start.
METAL_START_RESULTS ?= $(RESULTS)
METAL_START = $(METAL_START_RESULTS)/6_final.odb
METAL_CHANGE ?= eco/metal/trial.tcl
METAL_VARIANT ?= metal_trial
METAL_BUILD ?= build/metal/trial
METAL_WORK ?= build/flow
METAL_RESULTS = $(METAL_WORK)/results/ihp-sg13g2/$(TOP)/$(METAL_VARIANT)
METAL_ORFS = $(ORFS) WORK_HOME=$(CURDIR)/$(METAL_WORK) FLOW_VARIANT=$(METAL_VARIANT)
METAL_EDIT = $(METAL_BUILD)/edit
METAL_STAGE := eco/stage.sh
METAL_SCRIPTS := $(addprefix eco/metal/,apply.tcl spares.tcl route.tcl wiring.tcl timing.tcl) \
                 flow/fastroute.tcl flow/antenna_buffers.tcl flow/eco_extract.tcl scripts/chip_timing.tcl constraints/func.sdc

.PHONY: metal-edit metal-finish metal-build metal-compare

# The change in rounds, each from the start in fresh sessions: apply and route
# it, then extract it and list the hold misses through it at the fast
# corner. A round that leaves follow-up commands (held nets in the way,
# spare diodes for antenna violations, spare delay cells for hold) is run
# again with them added, up to four rounds. Setup through the change is then
# checked at the slow corner.
METAL_ROUNDS := 4

metal-edit:
	$(METAL_STAGE) $(METAL_EDIT)/stage "$(METAL_START) $(METAL_START_RESULTS)/6_final.spef $(METAL_CHANGE) $(METAL_SCRIPTS)" \
	  "$(METAL_EDIT)/5_route.odb $(METAL_EDIT)/rerouted.txt $(METAL_EDIT)/change.txt" \
	  sh -c 'rm -rf $(METAL_EDIT)/round_* && changes="$(abspath $(METAL_CHANGE))" && round=1 && \
	    while true; do \
	      folder=$(CURDIR)/$(METAL_EDIT)/round_$$round && mkdir -p $$folder && \
	      METAL_START=$(CURDIR)/$(METAL_START) METAL_CHANGE="$$changes" METAL_OUTPUT=$$folder/5_route.odb OR_SEED=4242 \
	        openroad -no_init -threads $(JOBS) -exit eco/metal/apply.tcl > $$folder/apply.log 2>&1; status=$$?; \
	      grep -E "^eco metal|ERROR" $$folder/apply.log; [ $$status = 0 ] || exit 1; \
	      next=$$folder/next.tcl; \
	      if ! grep -q "^[a-z]" $$next; then \
	        ECO_DB=$$folder/5_route.odb ECO_SPEF_DIR=$$folder/spef \
	          openroad -no_init -threads $(JOBS) -exit flow/eco_extract.tcl > $$folder/extract.log 2>&1 || exit 1; \
	        METAL_DB=$$folder/5_route.odb METAL_SPEF_DIR=$$folder/spef METAL_CORNER=fast METAL_REROUTED=$$folder/rerouted.txt \
	          METAL_HOLD_CHANGE=$$folder/hold.tcl openroad -no_init -threads $(JOBS) -exit eco/metal/timing.tcl > $$folder/timing_fast.log 2>&1; \
	        status=$$?; grep -E "^eco metal timing|ERROR" $$folder/timing_fast.log; [ $$status = 0 ] || exit 1; \
	        next=$$folder/hold.tcl; \
	        grep -q "^[a-z]" $$next || break; \
	      fi; \
	      if [ $$round = $(METAL_ROUNDS) ]; then echo "metal-edit: round $$round still leaves commands"; cat $$next; exit 1; fi; \
	      changes="$$changes $$next"; round=$$((round + 1)); \
	    done; \
	    METAL_DB=$$folder/5_route.odb METAL_SPEF_DIR=$$folder/spef METAL_CORNER=slow METAL_REROUTED=$$folder/rerouted.txt \
	      openroad -no_init -threads $(JOBS) -exit eco/metal/timing.tcl > $$folder/timing_slow.log 2>&1; \
	    status=$$?; grep -E "^eco metal timing|ERROR" $$folder/timing_slow.log; [ $$status = 0 ] || exit 1; \
	    cp $$folder/5_route.odb $$folder/rerouted.txt $$folder/change.txt $(METAL_EDIT)/'

# The flow's final report, netlist, extraction and merged GDS in the variant.
# The start is a final database, whose nets were renamed and whose coax wires
# were converted already, so the final report's own hook, which would
# convert them again and stop, is left out.
METAL_FINAL_OUTPUTS = $(addprefix $(METAL_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_1_merged.gds)

metal-finish: metal-edit
	$(METAL_STAGE) $(METAL_BUILD)/finish "$(METAL_EDIT)/5_route.odb $(METAL_START_RESULTS)/6_final.sdc $(METAL_START_RESULTS)/1_2_yosys.v \
	  $(sort $(wildcard flow/*.mk constraints/*.sdc views/*))" \
	  "$(METAL_FINAL_OUTPUTS)" \
	  sh -c 'mkdir -p $(METAL_RESULTS) && cp $(METAL_EDIT)/5_route.odb $(METAL_RESULTS)/5_route.odb && \
	    cp $(METAL_START_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc && cp $(METAL_START_RESULTS)/1_2_yosys.v $(METAL_RESULTS)/ && \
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

# The trial's sign-off, a group a run, each into its own folder
# (build/signoff/metal_trial_frozen and so on). The configuration's paths
# follow METAL_RESULTS and METAL_START.
METAL_CONFIG := signoff/$(TOP)_metal.toml
METAL_SIGNOFF = signoff run $(METAL_CONFIG) -D results=$(METAL_RESULTS) -D start=$(METAL_START) -j $(JOBS)
METAL_SIGNOFF_OUT ?= build/signoff/$(METAL_VARIANT)

.PHONY: metal-base-layers metal-frozen metal-goals metal-routing metal-antenna metal-timing metal-decks metal-signoff metal-trial

metal-frozen: metal-build
	$(METAL_SIGNOFF) --only frozen --out $(METAL_SIGNOFF_OUT)_frozen

# the goals: cells added, removed, resized and moved from the frozen check, and
# the locked throughput and die area, which need the bench, size and placement
metal-goals: metal-build
	$(METAL_SIGNOFF) --only frozen,size,bench,placement,goals --out $(METAL_SIGNOFF_OUT)_goals

metal-routing: metal-build
	$(METAL_SIGNOFF) --only routing --out $(METAL_SIGNOFF_OUT)_routing

metal-antenna: metal-build
	$(METAL_SIGNOFF) --only antenna --out $(METAL_SIGNOFF_OUT)_antenna

metal-timing: metal-build
	$(METAL_SIGNOFF) --only timing --out $(METAL_SIGNOFF_OUT)_timing

metal-decks: metal-build
	$(METAL_SIGNOFF) --only decks --out $(METAL_SIGNOFF_OUT)_decks

# every group of the trial, each run whatever the others give
metal-signoff: metal-build
	status=0; \
	for group in frozen goals routing antenna timing decks; do \
	  $(MAKE) --no-print-directory metal-$$group || status=1; \
	done; \
	exit $$status

# the trial: the change, its comparison with the start and its sign-off
metal-trial: metal-compare metal-base-layers metal-signoff
