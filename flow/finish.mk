KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT := KLAYOUT_PATH=$(KIT_KLAYOUT) PDK=ihp-sg13g2 klayout -n sg13g2 -zz
# the SRAM's abstract layout leaves its bit-cell placeholders empty
GDS_EMPTY_CELLS := RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: cts clock-trim clock-estimate route eco final sealed-gds clock-report

cts:
	$(ORFS) cts

# The word clock per tap on the tree stage's database, with the tree stage's
# estimate of the clock wires (flow/clock_estimate.tcl), which the routed
# clock report holds every tap to. make clock-estimate fails when the tree
# misses the stage's targets. The route goes on from such a tree all the
# same, so that the routed checks report too, and the file keeps the verdict.
WORD_CLOCK_TAPS = $(REPORTS)/4_word_clock_taps.txt

# The tree stage's leaves padded again on the clock report's estimate
# (flow/clock_trim.tcl). It reads the tree stage's own database 4_1_cts.odb
# and writes 4_cts.odb in its place, and runs again only when that database
# or one of its scripts changes content, or when 4_cts.odb is not the one that
# it wrote.
CLOCK_TRIM_DIR := build/flow/clock_trim
CLOCK_TRIM_INPUTS := $(RESULTS)/4_1_cts.odb flow/clock_trim.tcl flow/clock_leaf_balance.tcl flow/clock_pads.tcl \
                     flow/clock_estimate.tcl flow/eco_route.tcl flow/layer_rc.tcl flow/fastroute.tcl \
                     scripts/chip_timing.tcl constraints/func.sdc

clock-trim: cts
	@mkdir -p $(CLOCK_TRIM_DIR)
	@if sha256sum $(CLOCK_TRIM_INPUTS) | cmp -s - $(CLOCK_TRIM_DIR)/inputs.sha256 && \
	    sha256sum $(RESULTS)/4_cts.odb | cmp -s - $(CLOCK_TRIM_DIR)/output.sha256; then \
	  echo "clock trim: inputs unchanged, $(RESULTS)/4_cts.odb is the trimmed tree"; \
	else \
	  rm -f $(CLOCK_TRIM_DIR)/inputs.sha256 $(CLOCK_TRIM_DIR)/output.sha256 && \
	  TRIM_DB=$(CURDIR)/$(RESULTS)/4_1_cts.odb TRIM_OUTPUT=$(CURDIR)/$(CLOCK_TRIM_DIR)/4_cts.odb \
	    openroad -no_init -threads $(JOBS) -exit flow/clock_trim.tcl > $(CLOCK_TRIM_DIR)/trim.log 2>&1 && \
	  grep -E 'FLW-(1259|0971|1261)' $(CLOCK_TRIM_DIR)/trim.log && \
	  cp $(CLOCK_TRIM_DIR)/4_cts.odb $(RESULTS)/4_cts.odb && \
	  sha256sum $(CLOCK_TRIM_INPUTS) > $(CLOCK_TRIM_DIR)/inputs.sha256 && \
	  sha256sum $(RESULTS)/4_cts.odb > $(CLOCK_TRIM_DIR)/output.sha256 || \
	  { tail -n 20 $(CLOCK_TRIM_DIR)/trim.log; echo "clock trim: FAIL, see $(CLOCK_TRIM_DIR)/trim.log"; exit 1; }; \
	fi

clock-estimate: clock-trim
	JOBS=$(JOBS) scripts/clock_report.sh --tree $(RESULTS)/4_cts.odb $(WORD_CLOCK_TAPS)

route: cts
	$(MAKE) --no-print-directory clock-trim
	$(MAKE) --no-print-directory clock-estimate || grep -q '^verdict FAIL' $(WORD_CLOCK_TAPS)
	$(ORFS) route

# The routed repair on the flow's own extraction. It reads the filled, routed
# database 5_3_fillcell.odb and writes 5_route.odb, which the finishing stages
# read: the database is extracted, its hold endpoints listed at the fast
# corner (flow/eco_hold.tcl), and setup, hold, load and slew repaired
# (flow/eco_repair.tcl). The word clock's taps stay as the tree stage padded
# them, and a clock net changes only if it misses its load or slew limit
# (flow/eco_split.tcl), which the clock report's tap comparison would show.
# It runs again only when
# the routed database or one of its scripts changes content, which
# build/flow/eco/inputs.sha256 records, or when 5_route.odb is not the
# database that it wrote.
ECO_DIR := build/flow/eco
ECO_INPUTS := $(RESULTS)/5_3_fillcell.odb flow/eco_route.tcl flow/eco_repair.tcl \
              flow/eco_extract.tcl flow/eco_hold.tcl flow/eco_split.tcl flow/antenna_buffers.tcl flow/layer_rc.tcl \
              flow/fastroute.tcl flow/legalize.tcl scripts/chip_timing.tcl constraints/func.sdc constraints/shift.sdc \
              constraints/capture.sdc
ECO_DB := $(CURDIR)/$(RESULTS)/5_3_fillcell.odb

eco: route
	@mkdir -p $(ECO_DIR)
	@if sha256sum $(ECO_INPUTS) | cmp -s - $(ECO_DIR)/inputs.sha256 && \
	    sha256sum $(RESULTS)/5_route.odb | cmp -s - $(ECO_DIR)/output.sha256; then \
	  echo "eco: inputs unchanged, $(RESULTS)/5_route.odb is the repaired database"; \
	else \
	  rm -f $(ECO_DIR)/inputs.sha256 $(ECO_DIR)/output.sha256 && \
	  ECO_DB=$(ECO_DB) ECO_SPEF_DIR=$(CURDIR)/$(ECO_DIR)/input \
	    openroad -no_init -threads $(JOBS) -exit flow/eco_extract.tcl > $(ECO_DIR)/extract.log 2>&1 && \
	  ECO_DB=$(ECO_DB) ECO_SPEF_DIR=$(CURDIR)/$(ECO_DIR)/input \
	    ECO_HOLD_LIST=$(CURDIR)/$(ECO_DIR)/hold.txt \
	    openroad -no_init -threads $(JOBS) -exit flow/eco_hold.tcl > $(ECO_DIR)/hold.log 2>&1 && \
	  grep '^eco hold' $(ECO_DIR)/hold.log && \
	  ECO_DB=$(ECO_DB) ECO_SPEF_DIR=$(CURDIR)/$(ECO_DIR)/input \
	    ECO_OUTPUT=$(CURDIR)/$(ECO_DIR)/5_route.odb ECO_HOLD_LIST=$(CURDIR)/$(ECO_DIR)/hold.txt OR_SEED=4242 \
	    openroad -no_init -threads $(JOBS) -exit flow/eco_repair.tcl > $(ECO_DIR)/eco.log 2>&1 && \
	  grep '^eco' $(ECO_DIR)/eco.log && \
	  cp $(ECO_DIR)/5_route.odb $(RESULTS)/5_route.odb && \
	  sha256sum $(ECO_INPUTS) > $(ECO_DIR)/inputs.sha256 && \
	  sha256sum $(RESULTS)/5_route.odb > $(ECO_DIR)/output.sha256 || \
	  { echo "eco: failed, see the logs in $(ECO_DIR)"; exit 1; }; \
	fi

# The finishing stages: final report, netlist, extraction and the merged GDS.
# The flow's own finish target remakes the merged GDS on every call, since
# one of its prerequisites is a phony target, and copies it over 6_final.gds;
# after the sealed GDS was in place, a later make sealed-gds or make handoff
# therefore redid the seal ring and fill and left the unfilled layout in
# 6_final.gds for some minutes. It is therefore called only when the repaired
# database or a project file that the finishing stages read changes content,
# or when one of its outputs is not what it wrote; build/flow/finish/ records
# both.
FINISH_DIR := build/flow/finish
FINISH_INPUTS := $(RESULTS)/5_route.odb $(sort $(wildcard flow/*.mk flow/*.tcl constraints/*.sdc views/*.lef views/*.gds views/*.lib))
FINISH_OUTPUTS := $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef \
                  $(RESULTS)/6_1_merged.gds

final: eco
	@mkdir -p $(FINISH_DIR)
	@if sha256sum $(FINISH_INPUTS) | cmp -s - $(FINISH_DIR)/inputs.sha256 && \
	    sha256sum $(FINISH_OUTPUTS) 2>/dev/null | cmp -s - $(FINISH_DIR)/outputs.sha256; then \
	  echo "final: inputs unchanged, $(RESULTS)/6_final.odb and 6_1_merged.gds stand"; \
	else \
	  rm -f $(FINISH_DIR)/inputs.sha256 $(FINISH_DIR)/outputs.sha256 && \
	  $(ORFS) finish GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' && \
	  sha256sum $(FINISH_INPUTS) > $(FINISH_DIR)/inputs.sha256 && \
	  sha256sum $(FINISH_OUTPUTS) > $(FINISH_DIR)/outputs.sha256; \
	fi

# seal ring on the die's edge, then the own Activ and GatPoly fill, the own
# denser metal fill of the core and the kit's fill of the rest, all in the
# top cell. The Activ fill goes first, because it marks the macros' areas
# against the metal fill, and the kit's fill last, in whatever space the own
# fills leave.
$(RESULTS)/6_2_sealed.gds: $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.def
	size=$$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^DIEAREA/ { print $$7 / unit }' $(RESULTS)/6_final.def); \
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd input=$< -rd width=$$size -rd height=$$size -rd output=$@

$(RESULTS)/6_3_active_fill.gds: $(RESULTS)/6_2_sealed.gds flow/active_fill.py flow/fill_layout.py
	$(KLAYOUT_KIT) -r flow/active_fill.py -rd input=$< -rd output=$@

$(RESULTS)/6_3_metal_fill.gds: $(RESULTS)/6_3_active_fill.gds flow/metal_fill.py flow/fill_layout.py
	$(KLAYOUT_KIT) -r flow/metal_fill.py -rd threads=$(JOBS) -rd input=$< -rd output=$@

$(RESULTS)/6_4_filled.gds: $(RESULTS)/6_3_metal_fill.gds
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd no_activ -rd output_file=$@ $<

# replaced in one step, so that a reader never sees a part-written file, and
# with the filled GDS's date, so that the hand-off copy is not remade by date
sealed-gds: final $(RESULTS)/6_4_filled.gds
	cp -p $(RESULTS)/6_4_filled.gds $(RESULTS)/6_final.gds.new
	mv -f $(RESULTS)/6_final.gds.new $(RESULTS)/6_final.gds

# slacks, word_clk insertion, skew and taps against the tree stage's
# estimate, and the bus lag at each corner, on the flow's own extraction
clock-report: final
	JOBS=$(JOBS) scripts/clock_report.sh $(RESULTS)/6_final.odb
