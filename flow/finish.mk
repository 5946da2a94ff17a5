KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT := KLAYOUT_PATH=$(KIT_KLAYOUT) PDK=ihp-sg13g2 klayout -n sg13g2 -zz
# the SRAM's abstract layout leaves its bit-cell placeholders empty
GDS_EMPTY_CELLS := RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: route final sealed-gds clock-report

route:
	$(ORFS) route

final: route
	$(ORFS) finish GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)'

# seal ring on the die's edge, then the own Activ and GatPoly fill, the own
# denser metal fill of the core and the kit's fill of the rest, all in the
# top cell. The Activ fill goes first, because it marks the macros' areas
# against the metal fill, and the kit's fill last, in whatever space the own
# fills leave.
$(RESULTS)/6_2_sealed.gds: $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.def
	size=$$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^DIEAREA/ { print $$7 / unit }' $(RESULTS)/6_final.def); \
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd input=$< -rd width=$$size -rd height=$$size -rd output=$@

$(RESULTS)/6_3_active_fill.gds: $(RESULTS)/6_2_sealed.gds flow/active_fill.py
	$(KLAYOUT_KIT) -r flow/active_fill.py -rd input=$< -rd output=$@

$(RESULTS)/6_3_metal_fill.gds: $(RESULTS)/6_3_active_fill.gds flow/metal_fill.py
	$(KLAYOUT_KIT) -r flow/metal_fill.py -rd threads=$(JOBS) -rd input=$< -rd output=$@

$(RESULTS)/6_4_filled.gds: $(RESULTS)/6_3_metal_fill.gds
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd no_activ -rd output_file=$@ $<

sealed-gds: final $(RESULTS)/6_4_filled.gds
	cp $(RESULTS)/6_4_filled.gds $(RESULTS)/6_final.gds

# slacks, word_clk insertion and skew, and the bus lag at each corner
clock-report: final
	scripts/clock_report.sh $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef
