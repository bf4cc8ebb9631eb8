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

.PHONY: synth floorplan place equivalence equivalence-placed bench model-test early check clean force

include $(sort $(wildcard tools/*.mk))

floorplan: layout-floorplan
place: layout-place

# Model self-test
CHECK_TARGETS += model-test
model-test:
	python3 model/test_clid_model.py

# Bench of the RTL against the model, with coverage and mutants
bench:
	signoff run signoff/clid.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# Constraints and taps of the placed design
CHECK_TARGETS += equivalence-placed early
early: $(LAYOUT_DIR)/5_placed.def
	signoff run signoff/clid.toml --early $(LAYOUT_DIR)/5_placed.def

check: $(CHECK_TARGETS)
	@echo "check: $(words $(CHECK_TARGETS)) passed, 0 failed"

clean:
	rm -rf $(DESIGN_DIR)

force:

# Rebuild the layout from synthesis to GDS and run the full sign-off
# SIGNOFF_ARGS passes options to the sign-off run: --record writes runs/signoff.csv, --release
# applies the release bars.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-layouts
# Sign off release 1.1, its ECO (release 1.2), the speed grade (release 1.3) and the derivative (release 1.4)
# The layouts of releases 1.1, 1.3 and 1.4 are built two at a time, since each routes on eight threads;
# the sign-off runs follow one at a time. Each layout gets its own checks even when its sign-off fails,
# and the target fails if any did.
SIGNOFF_LAYOUT_JOBS ?= 2
signoff:
	$(MAKE) -j $(SIGNOFF_LAYOUT_JOBS) --output-sync=target signoff-layouts
	rm -f $(BUILD)/signoff/clid.failed $(BUILD)/signoff/eco.failed $(BUILD)/signoff/grade.failed \
		$(BUILD)/signoff/wide.failed
	signoff run signoff/clid.toml -D build=$(BUILD) --out $(BUILD)/signoff/clid -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
		|| touch $(BUILD)/signoff/clid.failed
	$(MAKE) own-checks BUILD=$(BUILD) || touch $(BUILD)/signoff/clid.failed
	$(MAKE) signoff-eco BUILD=$(BUILD) || touch $(BUILD)/signoff/eco.failed
	$(MAKE) signoff-grade BUILD=$(BUILD) || touch $(BUILD)/signoff/grade.failed
	$(MAKE) signoff-wide BUILD=$(BUILD) || touch $(BUILD)/signoff/wide.failed
	test ! -e $(BUILD)/signoff/clid.failed -a ! -e $(BUILD)/signoff/eco.failed -a ! -e $(BUILD)/signoff/grade.failed \
		-a ! -e $(BUILD)/signoff/wide.failed

signoff-layouts: layout-gds layout-spares layout-routed-picture layout-floorplan-picture layout-hold-report \
	layout-shift-report layout-worst-paths grade-layout wide-layout
