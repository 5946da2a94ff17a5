HANDOFF_DIR ?= build/handoff

# one Liberty set per corner, as sign-off loads them
KIT_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
PAD_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io
HANDOFF_LIBERTY_slow := $(KIT_LIBERTY)_slow_1p08V_125C.lib $(SRAM_LIBERTY)_slow_1p08V_125C.lib \
                        views/coax_frontend_slow.lib $(PAD_LIBERTY)_slow_1p08V_3p0V_125C.lib
HANDOFF_LIBERTY_typ := $(KIT_LIBERTY)_typ_1p20V_25C.lib $(SRAM_LIBERTY)_typ_1p20V_25C.lib \
                       views/coax_frontend_typ.lib $(PAD_LIBERTY)_typ_1p2V_3p3V_25C.lib
HANDOFF_LIBERTY_fast := $(KIT_LIBERTY)_fast_1p32V_m40C.lib $(SRAM_LIBERTY)_fast_1p32V_m55C.lib \
                        views/coax_frontend_fast.lib $(PAD_LIBERTY)_fast_1p32V_3p6V_m40C.lib

FRONTEND_FILES := coax_frontend.lef coax_frontend.gds coax_frontend_slow.lib coax_frontend_typ.lib \
                  coax_frontend_fast.lib coax_frontend_model.sv

# the kit's min, nom and max OpenRCX rules (libs.tech/librelane/openrcx) give
# 2.4 to 3.0 times the capacitance of the flow's rules, which sign-off also
# extracts with, so the flow's own extraction is handed over alone and serves
# every corner
HANDOFF_FILES := mookaite_chip.gds mookaite_chip.lef mookaite_chip.v mookaite_chip_typ.spef \
                 mookaite_chip_slow.lib mookaite_chip_typ.lib mookaite_chip_fast.lib \
                 mookaite_chip_func.sdc mookaite_chip_shift.sdc pad_list.csv $(FRONTEND_FILES)

.PHONY: handoff handoff-views

# the views are written only once the sealed GDS is in place
handoff: sealed-gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views

# from the database as it stands, without running the flow
handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	scripts/handoff_manifest.sh $(HANDOFF_DIR) $(HANDOFF_FILES)

# copies
$(HANDOFF_DIR)/mookaite_chip.gds: $(RESULTS)/6_final.gds
$(HANDOFF_DIR)/mookaite_chip.v: $(RESULTS)/6_final.v
$(HANDOFF_DIR)/mookaite_chip_typ.spef: $(RESULTS)/6_final.spef
$(HANDOFF_DIR)/mookaite_chip_func.sdc: constraints/func.sdc
$(HANDOFF_DIR)/mookaite_chip_shift.sdc: constraints/shift.sdc
$(addprefix $(HANDOFF_DIR)/,$(FRONTEND_FILES)): $(HANDOFF_DIR)/%: views/%

$(addprefix $(HANDOFF_DIR)/,mookaite_chip.gds mookaite_chip.v mookaite_chip_typ.spef mookaite_chip_func.sdc mookaite_chip_shift.sdc $(FRONTEND_FILES)):
	mkdir -p $(@D)
	cp $< $@

# an openroad session with its log and run time; a failed one leaves no file
define handoff_openroad
	mkdir -p $(HANDOFF_DIR)/logs
	start=$$(date +%s); \
	$(1) openroad -no_init -exit $(2) > $(HANDOFF_DIR)/logs/$(@F).log 2>&1 || { \
	  rm -f $@; tail -n 20 $(HANDOFF_DIR)/logs/$(@F).log; echo "handoff: FAIL $@ not written"; exit 1; }; \
	echo "handoff: $(@F) in $$(( $$(date +%s) - start )) s"
endef

# abstract
$(HANDOFF_DIR)/mookaite_chip.lef: $(RESULTS)/6_final.odb scripts/handoff_views.tcl
	$(call handoff_openroad,VIEW=lef DB=$(RESULTS)/6_final.odb OUTPUT=$@,scripts/handoff_views.tcl)

# timing models, one session a corner, because with several corners loaded
# a model takes clock arrivals from the wrong one
$(HANDOFF_DIR)/mookaite_chip_slow.lib: $(HANDOFF_LIBERTY_slow)
$(HANDOFF_DIR)/mookaite_chip_typ.lib: $(HANDOFF_LIBERTY_typ)
$(HANDOFF_DIR)/mookaite_chip_fast.lib: $(HANDOFF_LIBERTY_fast)
$(HANDOFF_DIR)/mookaite_chip_%.lib: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef constraints/func.sdc scripts/handoff_views.tcl
	$(call handoff_openroad,VIEW=lib CORNER=$* LIBERTY='$(HANDOFF_LIBERTY_$*)' DB=$(RESULTS)/6_final.odb \
	  SPEF=$(RESULTS)/6_final.spef SDC=constraints/func.sdc OUTPUT=$@,scripts/handoff_views.tcl)

# bonded pads
$(HANDOFF_DIR)/pad_list.csv: $(RESULTS)/6_final.odb scripts/pad_list.tcl
	$(call handoff_openroad,PLACED_DB=$(RESULTS)/6_final.odb PAD_LIST=$@,scripts/pad_list.tcl)
