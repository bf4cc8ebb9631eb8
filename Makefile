# clid build flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

BUILD ?= build
DESIGN_DIR ?= $(BUILD)/clid
SYNTH_DIR ?= $(DESIGN_DIR)/synth
RTL_FILES ?= $(wildcard rtl/*.sv)

# Release 1.2, a functional ECO of the release 1.1 layout
ECO_NAME = clid_eco1
ECO_DIR ?= $(BUILD)/$(ECO_NAME)
ECO_LAYOUT_DIR = $(ECO_DIR)/layout

# Top parameter overrides, empty for the RTL's own values
NUM_CMUL ?=
TOP_PARAMETERS = $(if $(NUM_CMUL),NUM_CMUL=$(NUM_CMUL))

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

# Write the checksum of files (1) and words (2) into the target, touching it only when the sum changes
content_sum = mkdir -p $(@D) && { sha256sum $(1); printf '%s\n' '$(2)'; } >$@.new \
	&& if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Steps that make check runs; each include adds its own
CHECK_TARGETS = bench

.PHONY: synth floorplan place equivalence equivalence-placed bench model-test rtl-standard early check clean force

include $(sort $(wildcard tools/*.mk))

floorplan: layout-floorplan
place: layout-place

# Model self-test
CHECK_TARGETS += model-test
model-test:
	python3 model/test_clid_model.py

# Read the RTL with a front end that holds to IEEE 1800-2017, which stops on a name used ahead of its declaration
# (section 6.5), and see it stop on a file that does so
STANDARD_CASES = tests/cases/standard
CHECK_TARGETS += rtl-standard
rtl-standard:
	yosys -q -l $(BUILD)/rtl-standard.log -p "read_slang --top clid $(RTL_FILES) $(STANDARD_CASES)/stubs.sv" >/dev/null \
		|| { echo "rtl-standard: FAIL, see $(BUILD)/rtl-standard.log"; exit 1; }
	! yosys -q -l $(BUILD)/rtl-standard-bad.log -p "read_slang --top bad_order $(STANDARD_CASES)/bad_order.sv" >/dev/null 2>&1 \
		|| { echo "rtl-standard: FAIL, the bad case passed"; exit 1; }
	grep -q "used before its declaration" $(BUILD)/rtl-standard-bad.log \
		|| { echo "rtl-standard: FAIL, the bad case stopped for another reason"; exit 1; }
	@echo "rtl-standard: PASS, $(words $(RTL_FILES)) files"

# Bench of the RTL against the model, with coverage and mutants
bench:
	signoff run signoff/clid.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# Constraints and taps of the placed design
CHECK_TARGETS += equivalence-placed early
early: $(LAYOUT_DIR)/5_placed.def
	signoff run signoff/clid.toml --early $(LAYOUT_DIR)/5_placed.def

# Run the checks three at a time, which keeps CI within its time on the machine's cores
CHECK_JOBS ?= 3
check:
	$(MAKE) -j $(CHECK_JOBS) --output-sync=target $(CHECK_TARGETS)
	@echo "check: $(words $(CHECK_TARGETS)) passed, 0 failed"

clean:
	rm -rf $(DESIGN_DIR)

force:

# Rebuild the layout from synthesis to GDS and run the full sign-off
# SIGNOFF_ARGS passes options to the sign-off run: --record writes runs/signoff.csv, --release
# applies the release bars.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-layouts signoff-runs signoff-own-checks clid-signoff-run clid-own-checks
# Sign off release 1.1, its ECO (release 1.2), the speed grade (release 1.3) and the derivative (release 1.4)
# The layouts of releases 1.1, 1.3 and 1.4 are built two at a time, since each routes on eight threads.
# Then the sign-off runs follow one at a time, while the own checks of each layout run beside them.
# Each layout gets its own checks even when its sign-off fails, and the target fails if any did.
SIGNOFF_LAYOUT_JOBS ?= 2
SIGNOFF_FAILED = $(foreach name,clid eco grade wide,$(BUILD)/signoff/$(name).failed)
signoff:
	$(MAKE) -j $(SIGNOFF_LAYOUT_JOBS) --output-sync=target signoff-layouts
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) -j 2 --output-sync=line signoff-runs signoff-own-checks
	for marker in $(SIGNOFF_FAILED); do test ! -e $$marker || { echo "signoff: $$marker"; exit 1; }; done

signoff-layouts: layout-gds layout-spares layout-routed-picture layout-floorplan-picture layout-hold-report \
	layout-shift-report layout-worst-paths eco-layouts grade-layout wide-layout

signoff-runs:
	$(MAKE) clid-signoff-run
	$(MAKE) eco-signoff-run
	$(MAKE) grade-signoff-run
	$(MAKE) wide-signoff-run

signoff-own-checks:
	$(MAKE) clid-own-checks
	$(MAKE) eco-own-checks
	$(MAKE) grade-own-checks-run
	$(MAKE) wide-own-checks-run

# One configuration's sign-off run, and the own checks of its layout, each of which marks the configuration
# failed instead of stopping make: $(1) is the configuration's name or the make target of its checks with
# their settings, $(2) the marker
signoff_config = signoff run signoff/$(1).toml -D build=$(BUILD) --out $(BUILD)/signoff/$(1) -j $(SIGNOFF_JOBS) \
	$(SIGNOFF_ARGS) || touch $(2)
own_checks_config = $(MAKE) $(1) || touch $(2)

clid-signoff-run:
	mkdir -p $(BUILD)/signoff
	$(call signoff_config,clid,$(BUILD)/signoff/clid.failed)

clid-own-checks:
	mkdir -p $(BUILD)/signoff
	+$(call own_checks_config,own-checks BUILD=$(BUILD),$(BUILD)/signoff/clid.failed)
