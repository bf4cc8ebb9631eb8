# Release 1.3: the 1.25 GHz speed grade clid_1250, a fresh synthesis and layout of release 1.2's
# function in release 1.1's outline and pins

GRADE_NAME = clid_1250
GRADE_DIR ?= $(BUILD)/$(GRADE_NAME)
GRADE_LAYOUT_DIR = $(GRADE_DIR)/layout
GRADE_SYNTH_DIR = $(GRADE_DIR)/synth
GRADE_SOURCE = $(GRADE_DIR)/src
GRADE_SDC = constraints/clid_1250_func.sdc

# Release 1.1's core, 123.984 x 174.420 um with a 38.34 um LLR strip, which gives its outline, pins and macros
GRADE_FLOORPLAN_CORE = 123.984 174.420 38.34

# Settings of the grade's flow, beside those of flow/config.mk
GRADE_SETTINGS = DESIGN_DIR=$(GRADE_DIR) SYNTH_DIR=$(GRADE_SYNTH_DIR) LAYOUT_DIR=$(GRADE_LAYOUT_DIR) \
	LAYOUT_NETLIST=$(GRADE_SYNTH_DIR)/clid.v \
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC="$(GRADE_SDC) constraints/clid_common.sdc" \
	LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SHIFT_SDC=constraints/clid_shift.sdc \
	FLOORPLAN_CORE="$(GRADE_FLOORPLAN_CORE)" SLVT_SHARE_LIMIT=28 $(GRADE_EXTRA)
GRADE_EXTRA ?=
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_SETTINGS)

.PHONY: grade-source grade-synth grade-place grade-layout grade-early

# The grade's design description: release 1.2's patched copy at the grade's clock
grade-source: $(GRADE_SOURCE)/design.json
$(GRADE_SOURCE)/design.json: $(ECO_DIR)/src/applied scripts/grade_source.py
	mkdir -p $(@D)
	python3 scripts/grade_source.py --source $(ECO_SOURCE)/design.json --period 0.800 --sdc $(GRADE_SDC) --out $@

grade-synth: $(ECO_DIR)/src/applied
	$(GRADE_MAKE) synth

grade-place: grade-synth
	$(GRADE_MAKE) layout

grade-layout: grade-synth
	$(GRADE_MAKE) layout-gds layout-spares layout-routed-picture layout-floorplan-picture layout-hold-report \
		layout-shift-report layout-worst-paths

# Constraints and taps of the grade's placed layout
grade-early: grade-place $(GRADE_SOURCE)/design.json
	signoff run signoff/$(GRADE_NAME).toml -D build=$(BUILD) --early $(GRADE_LAYOUT_DIR)/5_placed.def \
		--out $(BUILD)/signoff/$(GRADE_NAME)-early

# Sign-off of the grade, then every own check on its layout
GRADE_OWN_SETTINGS = BUILD=$(BUILD) $(GRADE_SETTINGS) OWN_TB=$(ECO_SOURCE)/tb/clid_tb.sv \
	OWN_WORK=$(BUILD)/own/$(GRADE_NAME) OWN_FUNC_SDC=$(GRADE_SDC) OWN_BENCH_ARGS=+period_ns=0.800
.PHONY: signoff-grade grade-own-checks
signoff-grade: grade-layout $(GRADE_SOURCE)/design.json
	rm -f $(BUILD)/signoff/$(GRADE_NAME).failed
	signoff run signoff/$(GRADE_NAME).toml -D build=$(BUILD) --out $(BUILD)/signoff/$(GRADE_NAME) -j $(SIGNOFF_JOBS) \
		$(SIGNOFF_ARGS) || touch $(BUILD)/signoff/$(GRADE_NAME).failed
	$(MAKE) grade-own-checks || touch $(BUILD)/signoff/$(GRADE_NAME).failed
	test ! -e $(BUILD)/signoff/$(GRADE_NAME).failed

grade-own-checks:
	$(MAKE) --no-print-directory own-checks $(GRADE_OWN_SETTINGS)

# Hand-off views of the grade, beside release 1.2's
.PHONY: grade-handoff
grade-handoff: grade-layout
	$(MAKE) --no-print-directory handoff $(GRADE_SETTINGS) HANDOFF_LAYOUT=$(GRADE_LAYOUT_DIR)

# The grade's limits against the lock, and its placed layout, in make check
CHECK_TARGETS += grade-lock grade-early
.PHONY: grade-lock
grade-lock: $(GRADE_SOURCE)/design.json
	signoff run signoff/$(GRADE_NAME).toml -D build=$(BUILD) --only lock --out $(BUILD)/signoff/$(GRADE_NAME)-lock
