HANDOFF_DIR ?= build/handoff
# the final database; a read-only copy of one can stand in for the flow's
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_THREADS ?= 2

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

# the masters that the netlists name, tech first
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
HANDOFF_LEFS := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/sg13g2_io.lef \
                $(KIT_LEF)/bondpad_70x70.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                views/coax_frontend.lef

# the model imports the reference model's and the stimulus packages, so both go with it
MODEL_PACKAGES := model/mookaite_model.sv tb/frontend_stimulus_pkg.sv
FRONTEND_FILES := coax_frontend.lef coax_frontend.gds coax_frontend_slow.lib coax_frontend_typ.lib \
                  coax_frontend_fast.lib coax_frontend_model.sv $(notdir $(MODEL_PACKAGES))

# the flow's extraction rules hold one corner, and the kit's nom OpenRCX rules
# (libs.tech/librelane/openrcx) give 848 pF over all nets against its 320 pF,
# so the flow's one extraction is handed over for every corner
HANDOFF_FILES := mookaite_chip.gds mookaite_chip.lef mookaite_chip.v mookaite_chip_physical.v mookaite_chip.spef \
                 mookaite_chip_slow.lib mookaite_chip_typ.lib mookaite_chip_fast.lib \
                 mookaite_chip_func.sdc mookaite_chip_shift.sdc mookaite_chip_capture.sdc pad_list.csv pad_list.txt $(FRONTEND_FILES)

HANDOFF_REFERENCE := $(HANDOFF_DIR)/logs/reference.txt

.PHONY: handoff handoff-views handoff-faults

# the views are written only once the sealed GDS is in place
handoff: sealed-gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views

# from the database as it stands, without running the flow
handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	scripts/handoff_manifest.sh $(HANDOFF_DIR) $(HANDOFF_FILES)

# an openroad session with its log and run time; a failed one leaves no file
define handoff_openroad
	mkdir -p $(HANDOFF_DIR)/logs
	start=$$(date +%s); \
	$(1) openroad -threads $(HANDOFF_THREADS) -no_init -exit $(2) > $(HANDOFF_DIR)/logs/$(@F).log 2>&1 || { \
	  rm -f $@; tail -n 20 $(HANDOFF_DIR)/logs/$(@F).log; echo "handoff: FAIL $@ not written"; exit 1; }; \
	echo "handoff: $(@F) in $$(( $$(date +%s) - start )) s"
endef

# a view read back once it is written; only a PASS line keeps it
define handoff_check
	$(1) > $(HANDOFF_DIR)/logs/$(@F).check.log 2>&1 && grep -q '^[a-z ]* check: PASS' $(HANDOFF_DIR)/logs/$(@F).check.log || { \
	  rm -f $@; grep -v '^[a-z ]* check: PASS' $(HANDOFF_DIR)/logs/$(@F).check.log | tail -n 20; \
	  echo "handoff: FAIL $@ did not read back, removed"; exit 1; }; \
	grep '^[a-z ]* check: PASS' $(HANDOFF_DIR)/logs/$(@F).check.log
endef
HANDOFF_CHECK = CHECK=$(1) FILE=$(2) REFERENCE=$(HANDOFF_REFERENCE) CELL=$(3) LEFS='$(HANDOFF_LEFS)' \
                openroad -threads $(HANDOFF_THREADS) -no_init -exit scripts/handoff_check.tcl
HANDOFF_GDS_CHECK = $${PYTHON_EXE:-python3} scripts/handoff_gds_check.py $(1) $(2) $(HANDOFF_REFERENCE)

# figures of the final database that the views are held to
$(HANDOFF_REFERENCE): $(HANDOFF_RESULTS)/6_final.odb scripts/handoff_check.tcl
	$(call handoff_openroad,CHECK=reference DB=$< FILE=$@,scripts/handoff_check.tcl)
	test -s $@

# layouts
$(HANDOFF_DIR)/mookaite_chip.gds: $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_REFERENCE) scripts/handoff_gds_check.py
	cp $< $@
	$(call handoff_check,$(call HANDOFF_GDS_CHECK,$@,mookaite_chip))

$(HANDOFF_DIR)/coax_frontend.gds: views/coax_frontend.gds $(HANDOFF_REFERENCE) scripts/handoff_gds_check.py
	cp $< $@
	$(call handoff_check,$(call HANDOFF_GDS_CHECK,$@,coax_frontend))

# abstracts
$(HANDOFF_DIR)/mookaite_chip.lef: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_REFERENCE) scripts/handoff_views.tcl scripts/handoff_check.tcl
	$(call handoff_openroad,VIEW=lef DB=$< OUTPUT=$@,scripts/handoff_views.tcl)
	$(call handoff_check,$(call HANDOFF_CHECK,lef,$@,mookaite_chip))

$(HANDOFF_DIR)/coax_frontend.lef: views/coax_frontend.lef $(HANDOFF_REFERENCE) scripts/handoff_check.tcl
	cp $< $@
	$(call handoff_check,$(call HANDOFF_CHECK,lef,$@,coax_frontend))

# netlists, the flow's without fill and physical cells and one with every instance
$(HANDOFF_DIR)/mookaite_chip.v: $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_REFERENCE) scripts/handoff_check.tcl
	cp $< $@
	$(call handoff_check,INSTANCES=logic $(call HANDOFF_CHECK,netlist,$@,mookaite_chip))

$(HANDOFF_DIR)/mookaite_chip_physical.v: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_REFERENCE) scripts/handoff_views.tcl scripts/handoff_check.tcl
	$(call handoff_openroad,VIEW=netlist DB=$< OUTPUT=$@,scripts/handoff_views.tcl)
	$(call handoff_check,INSTANCES=all $(call HANDOFF_CHECK,netlist,$@,mookaite_chip))

# parasitics against the netlist handed over beside them
$(HANDOFF_DIR)/mookaite_chip.spef: $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/mookaite_chip.v $(HANDOFF_REFERENCE) scripts/handoff_check.tcl
	cp $< $@
	$(call handoff_check,NETLIST=$(HANDOFF_DIR)/mookaite_chip.v $(call HANDOFF_CHECK,spef,$@,mookaite_chip))

# timing models, one session a corner, because with several corners loaded
# a model takes clock arrivals from the wrong one
$(HANDOFF_DIR)/mookaite_chip_slow.lib: $(HANDOFF_LIBERTY_slow)
$(HANDOFF_DIR)/mookaite_chip_typ.lib: $(HANDOFF_LIBERTY_typ)
$(HANDOFF_DIR)/mookaite_chip_fast.lib: $(HANDOFF_LIBERTY_fast)
$(HANDOFF_DIR)/mookaite_chip_%.lib: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.spef constraints/func.sdc \
                                    $(HANDOFF_REFERENCE) scripts/handoff_views.tcl scripts/handoff_check.tcl
	$(call handoff_openroad,VIEW=lib CORNER=$* LIBERTY='$(HANDOFF_LIBERTY_$*)' DB=$(HANDOFF_RESULTS)/6_final.odb \
	  SPEF=$(HANDOFF_RESULTS)/6_final.spef SDC=constraints/func.sdc OUTPUT=$@,scripts/handoff_views.tcl)
	$(call handoff_check,$(call HANDOFF_CHECK,liberty,$@,mookaite_chip))

$(HANDOFF_DIR)/coax_frontend_%.lib: views/coax_frontend_%.lib $(HANDOFF_REFERENCE) scripts/handoff_check.tcl
	cp $< $@
	$(call handoff_check,$(call HANDOFF_CHECK,liberty,$@,coax_frontend))

# constraints as sign-off reads them on the routed design, with the clock
# tree's and the flow's switches resolved, so that every clock is propagated
# without a variable; read against the netlist at the slow corner
$(HANDOFF_DIR)/mookaite_chip_%.sdc: constraints/%.sdc $(HANDOFF_DIR)/mookaite_chip.v $(HANDOFF_REFERENCE) \
                                    scripts/handoff_sdc.tcl scripts/handoff_check.tcl
	tclsh scripts/handoff_sdc.tcl $< $@ || { rm -f $@; echo "handoff: FAIL $@ not written"; exit 1; }
	$(call handoff_check,NETLIST=$(HANDOFF_DIR)/mookaite_chip.v LIBERTY='$(HANDOFF_LIBERTY_slow)' \
	  $(call HANDOFF_CHECK,sdc,$@,mookaite_chip))

# the front end's model, elaborated with its packages
$(addprefix $(HANDOFF_DIR)/,$(notdir $(MODEL_PACKAGES))): $(HANDOFF_DIR)/%: $(MODEL_PACKAGES) $(HANDOFF_REFERENCE)
	cp $(filter %/$*,$(MODEL_PACKAGES)) $@

$(HANDOFF_DIR)/coax_frontend_model.sv: views/coax_frontend_model.sv $(addprefix $(HANDOFF_DIR)/,$(notdir $(MODEL_PACKAGES))) \
                                       $(HANDOFF_REFERENCE) scripts/handoff_model_check.py
	cp $< $@
	rm -rf $(HANDOFF_DIR)/logs/model
	$(call handoff_check,$(PYTHON) scripts/handoff_model_check.py $@ $(HANDOFF_REFERENCE) $(HANDOFF_DIR)/logs/model \
	  $(addprefix $(HANDOFF_DIR)/,$(notdir $(MODEL_PACKAGES))))

# bonded pads, text beside the CSV from the same session
$(HANDOFF_DIR)/pad_list.csv: $(HANDOFF_RESULTS)/6_final.odb scripts/pad_list.tcl scripts/pad_list_check.tcl
	$(call handoff_openroad,PLACED_DB=$< PAD_LIST=$@,scripts/pad_list.tcl)
	$(call handoff_check,tclsh scripts/pad_list_check.tcl $@)

$(HANDOFF_DIR)/pad_list.txt: $(HANDOFF_DIR)/pad_list.csv
	test -s $@

# every read-back check shown failing on a damaged copy of a built view
handoff-faults:
	HANDOFF_LEFS='$(HANDOFF_LEFS)' HANDOFF_LIBERTY='$(HANDOFF_LIBERTY_slow)' \
	  tests/faults/handoff_views.sh $(HANDOFF_DIR) $(HANDOFF_DIR)/faults
