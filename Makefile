TOP := mookaite_chip
CONFIG := signoff/$(TOP).toml
JOBS ?= 8
PYTHON ?= python3

FLOW_HOME ?= /opt/orfs/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(JOBS)
RESULTS := build/flow/results/ihp-sg13g2/$(TOP)/base

.PHONY: test ci unit revision-equiv bench mutants coverage verify synth floorplan global-place place early floorplan-check scan-check reset-rtl reset-check picture views views-check signoff own-checks risk-report power-record load-shares hunt-odds layout-picture spare-picture clean

test: ci

# every landing
ci: views-check unit reset-rtl verify place early floorplan-check scan-check

# unit benches of the RTL and the model
unit:
	bash tests/unit/run.sh

# top-level bench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(JOBS)

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/coverage -j $(JOBS)

# bench, mutants and coverage in one run for CI
verify:
	signoff run $(CONFIG) --only lock,design,rebuilt,bench,mutants,coverage --out build/signoff/verify -j $(JOBS)

# rtl/ against revision 3.0's start, gated registers included
revision-equiv:
	scripts/revision_equiv.sh

# front end's views
views: views/coax_frontend.lef views/coax_frontend.gds

# The views are committed. A view is written again when its generator is
# newer, as in a fresh clone, but replaced only when its content differs, so
# that the layout steps that read it are not made out of date by its date.
views/coax_frontend.lef: views/write_frontend_lef.py
	mkdir -p build/views
	$(PYTHON) views/write_frontend_lef.py build/views/coax_frontend_new.lef
	cmp -s build/views/coax_frontend_new.lef $@ || cp build/views/coax_frontend_new.lef $@

# the abstract layout: pins and outline only, as the LEF has them
views/coax_frontend.gds: views/write_frontend_gds.py views/write_frontend_lef.py
	mkdir -p build/views
	$${PYTHON_EXE:-python3} views/write_frontend_gds.py build/views/coax_frontend_new.gds
	cmp -s build/views/coax_frontend_new.gds $@ || cp build/views/coax_frontend_new.gds $@

# fresh copies of the generated views, which sign-off holds to the committed ones
views-check:
	$(PYTHON) scripts/check_frontend_views.py
	mkdir -p build/views
	$(PYTHON) views/write_frontend_lef.py build/views/coax_frontend.lef
	$(PYTHON) views/write_frontend_gds.py build/views/coax_frontend.gds

# flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(CURDIR)/$(RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) place

early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early -j $(JOBS)

# legalization moves the cells that global placement leaves in the keep-out band
floorplan-check: place
	PLACED_DB=$(CURDIR)/$(RESULTS)/3_place.odb openroad -no_init -exit scripts/floorplan_check.tcl

# scan shift through every chain of the placed netlist
scan-check: place
	scripts/scan_shift_check.sh $(RESULTS)/3_place.odb

# four-state reset simulation on the RTL and the synthesized netlist
reset-rtl:
	scripts/reset_check.sh rtl

reset-check: reset-rtl synth
	scripts/reset_check.sh netlist $(RESULTS)/1_2_yosys.v

# layout picture of the placed design, for runs/ and the README
picture: place
	mkdir -p build/pictures
	DB=$(CURDIR)/$(RESULTS)/3_place.odb SHAPES=$(CURDIR)/build/pictures/placed.txt openroad -no_init -exit scripts/placement_picture.tcl
	$(PYTHON) scripts/placement_picture.py build/pictures/placed.txt build/pictures/placed.png 4000

# full sign-off and hand-off, outside CI
include flow/finish.mk
include flow/handoff.mk

# sign-off, then the project's own checks of the final database, each run
# whatever the others give
signoff: views-check sealed-gds
	signoff run $(CONFIG) -j $(JOBS); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# the release's database by default; a metal change's with OWN_RESULTS,
# OWN_SIGNOFF, OWN_ESTIMATE and OWN_ENV
OWN_RESULTS ?= $(RESULTS)
OWN_SIGNOFF ?= build/signoff/$(TOP)
OWN_ESTIMATE ?= build/flow/reports/ihp-sg13g2/$(TOP)/base/4_word_clock_taps.txt
OWN_ENV ?=

# each check in its own process and log under build/own_checks/, since they
# share no work folder, and the logs printed in this order afterwards
OWN_CHECKS := reset floorplan scan clock_tree clock_flow clock_signoff ir_front_end capture windows

own-checks:
	rm -rf build/own_checks && mkdir -p build/own_checks; \
	log=build/own_checks; pids=; \
	scripts/reset_check.sh netlist $(OWN_RESULTS)/1_2_yosys.v > $$log/reset.log 2>&1 & pids="$$pids $$!"; \
	env $(OWN_ENV) PLACED_DB=$(CURDIR)/$(OWN_RESULTS)/6_final.odb SYNTH_DB=$(CURDIR)/$(OWN_RESULTS)/1_synth.odb \
	  openroad -no_init -exit scripts/floorplan_check.tcl > $$log/floorplan.log 2>&1 & pids="$$pids $$!"; \
	env $(OWN_ENV) scripts/scan_shift_check.sh $(OWN_RESULTS)/6_final.odb > $$log/scan.log 2>&1 & pids="$$pids $$!"; \
	{ cat $(OWN_ESTIMATE) && grep -q '^verdict PASS' $(OWN_ESTIMATE); } > $$log/clock_tree.log 2>&1 & pids="$$pids $$!"; \
	CLOCK_ESTIMATE=$(OWN_ESTIMATE) JOBS=2 scripts/clock_report.sh $(OWN_RESULTS)/6_final.odb > $$log/clock_flow.log 2>&1 & pids="$$pids $$!"; \
	CLOCK_ESTIMATE=$(OWN_ESTIMATE) CLOCK_REPORT_LABEL=signoff scripts/clock_report.sh $(OWN_RESULTS)/6_final.odb $(OWN_SIGNOFF)/parasitics \
	  > $$log/clock_signoff.log 2>&1 & pids="$$pids $$!"; \
	$(PYTHON) scripts/ir_frontend_check.py $(OWN_SIGNOFF)/ir > $$log/ir_front_end.log 2>&1 & pids="$$pids $$!"; \
	scripts/capture_timing.sh $(OWN_RESULTS)/6_final.odb $(OWN_SIGNOFF)/parasitics > $$log/capture.log 2>&1 & pids="$$pids $$!"; \
	$${PYTHON_EXE:-python3} scripts/frontend_window_density.py $(OWN_RESULTS)/6_final.gds > $$log/windows.log 2>&1 & pids="$$pids $$!"; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for check in $(OWN_CHECKS); do cat $$log/$$check.log; done; \
	exit $$status

# picture of the sealed and filled GDS, for runs/ and the README
layout-picture:
	mkdir -p build/pictures
	klayout -zz -r scripts/layout_picture.py -rd input=$(RESULTS)/6_final.gds -rd output=build/pictures/routed.png -rd size=800

# the die with its spare-cell islands marked, from the spare stage's report
REPORTS := build/flow/reports/ihp-sg13g2/$(TOP)/base
spare-picture:
	mkdir -p build/pictures
	awk '/^spare_[0-9]+ / { print $$1, $$6, $$2, $$3, $$4, $$5 }' $(REPORTS)/3_spare_cells.rpt > build/pictures/islands.txt
	test -s build/pictures/islands.txt
	klayout -zz -r scripts/layout_picture.py -rd input=$(RESULTS)/6_final.gds -rd output=build/pictures/islands.png \
	  -rd size=1000 -rd marks=build/pictures/islands.txt -rd margin=20

# the notch, line-buffer and bus paths on sign-off's extraction, one corner a session
risk-report:
	mkdir -p build/risk_report
	status=0; \
	for spef in slow_1p08V_125C fast_1p32V_m40C; do \
	  corner=$${spef%%_*}; \
	  DB=$(RESULTS)/6_final.odb SPEF=build/signoff/$(TOP)/parasitics/$$spef.spef CORNER=$$corner \
	    openroad -no_init -threads 2 -exit scripts/risk_report.tcl > build/risk_report/$$corner.log 2>&1 || status=1; \
	  grep -E '^(risk report|clock nets|untimed|notch|cdr|writer|sram|bus|negative)' build/risk_report/$$corner.log; \
	  grep -q "^risk report $$corner: complete" build/risk_report/$$corner.log || status=1; \
	done; \
	exit $$status

# where the workload's power goes, by unit, clock tree and pad group, from a
# sign-off folder and the flow's results folder, which are only read;
# POWER_RUN names the run in every table
POWER_SIGNOFF ?= build/signoff/$(TOP)
POWER_RESULTS ?= $(RESULTS)
power-record:
	$(PYTHON) scripts/power_record.py --signoff $(POWER_SIGNOFF) --results $(POWER_RESULTS) $(if $(POWER_RUN),--run $(POWER_RUN))

# share of each register's clock edges in which its RTL load condition is
# true, on the workload run of the elaborated RTL; LOAD_PATCH changes a copy
# of the RTL first
load-shares:
	JOBS=$(JOBS) $(PYTHON) scripts/load_shares.py $(if $(LOAD_PATCH),--patch $(LOAD_PATCH) --work build/load_shares_patched)

# chance of a gearbox lock at a wrong alignment on repeated blanking words, with
# revision 3.0's and 4.0's count rules; about half an hour on four threads
HUNT_ODDS_ARGS ?= --seed 1 --threads 4
hunt-odds:
	mkdir -p build
	g++ -O2 -std=c++17 -pthread -o build/hunt_odds scripts/hunt_odds.cpp
	build/hunt_odds $(HUNT_ODDS_ARGS)

clean:
	rm -rf build/flow build/signoff build/handoff
