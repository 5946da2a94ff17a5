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
ECO_COPIED := $(sort $(wildcard rtl/*.v tb/*.sv model/*.sv tests/unit/*))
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

.PHONY: eco-bench eco-verify

# the top-level bench on the patched RTL, for every landing
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench -j $(JOBS)

# bench, mutants and coverage on the patched RTL
eco-verify: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/eco_verify -j $(JOBS)
