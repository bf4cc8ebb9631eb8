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

# The routed ECO pads hold to 8 ps here, since sign-off read the grade's input hold 6.6 ps below the flow's
GRADE_ECO_HOLD_MARGIN = 8

# Settings of the grade's flow, beside those of flow/config.mk
GRADE_SETTINGS = DESIGN_DIR=$(GRADE_DIR) SYNTH_DIR=$(GRADE_SYNTH_DIR) LAYOUT_DIR=$(GRADE_LAYOUT_DIR) \
	LAYOUT_NETLIST=$(GRADE_SYNTH_DIR)/clid.v \
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC="$(GRADE_SDC) constraints/clid_common.sdc" \
	LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SHIFT_SDC=constraints/clid_shift.sdc \
	FLOORPLAN_CORE="$(GRADE_FLOORPLAN_CORE)" SLVT_SHARE_LIMIT=28 CLOCK_REVISION=2 CLOCK_TREE_PRUNE=1 \
	ECO_HOLD_MARGIN=$(GRADE_ECO_HOLD_MARGIN) $(GRADE_EXTRA)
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
		layout-shift-report layout-worst-paths layout-slvt-paths

# Constraints and taps of the grade's placed layout
grade-early: grade-place $(GRADE_SOURCE)/design.json
	signoff run signoff/$(GRADE_NAME).toml -D build=$(BUILD) --early $(GRADE_LAYOUT_DIR)/5_placed.def

# Sign-off of the grade, then every own check on its layout
# The grade's netlist is larger than release 1.1's, and keeps release 1.1's outline, so it starts over the
# planned utilization, under its row of signoff/pending
GRADE_OWN_SETTINGS = BUILD=$(BUILD) $(GRADE_SETTINGS) OWN_TB=$(ECO_SOURCE)/tb/clid_tb.sv \
	OWN_WORK=$(BUILD)/own/$(GRADE_NAME) OWN_FUNC_SDC=$(GRADE_SDC) OWN_BENCH_ARGS=+period_ns=0.800 \
	OWN_LAYOUT_OPEN="utilization_grade 53.5"
.PHONY: signoff-grade grade-own-checks grade-signoff-run grade-own-checks-run
signoff-grade: grade-layout $(GRADE_SOURCE)/design.json
	rm -f $(BUILD)/signoff/$(GRADE_NAME).failed
	$(MAKE) grade-signoff-run grade-own-checks-run GRADE_FAILED=$(BUILD)/signoff/$(GRADE_NAME).failed
	test ! -e $(BUILD)/signoff/$(GRADE_NAME).failed

GRADE_FAILED ?= $(BUILD)/signoff/grade.failed
grade-signoff-run: $(GRADE_SOURCE)/design.json
	mkdir -p $(BUILD)/signoff
	$(call signoff_config,$(GRADE_NAME),$(GRADE_FAILED))

grade-own-checks-run:
	mkdir -p $(BUILD)/signoff
	+$(call own_checks_config,grade-own-checks,$(GRADE_FAILED))

grade-own-checks:
	$(MAKE) --no-print-directory own-checks $(GRADE_OWN_SETTINGS)

# Hand-off views of the grade, beside release 1.2's, which make handoff writes too, with the abstracts compared
GRADE_HANDOFF ?= 1
.PHONY: grade-handoff
ifeq ($(GRADE_HANDOFF),1)
handoff: grade-handoff grade-lef-compare
endif
# The hand-off include exports its folders, so the grade's are named here, where the environment would win.
grade-handoff: grade-layout
	$(MAKE) --no-print-directory handoff $(GRADE_SETTINGS) HANDOFF_LAYOUT=$(GRADE_LAYOUT_DIR) \
		HANDOFF_DIR=$(GRADE_DIR)/handoff HANDOFF_WORK=$(GRADE_DIR)/handoff_work \
		HANDOFF_SPARES_PLAN=$(GRADE_LAYOUT_DIR)/spares.tsv GRADE_HANDOFF=0 WIDE_HANDOFF=0

# The grade's limits against the lock, its design file, and its placed layout, in make check
# The design check goes with the lock, because a run that judges nothing fails where no lock is at hand.
CHECK_TARGETS += grade-lock grade-early
.PHONY: grade-lock
grade-lock: $(GRADE_SOURCE)/design.json
	signoff run signoff/$(GRADE_NAME).toml -D build=$(BUILD) --only lock,design --out $(BUILD)/signoff/$(GRADE_NAME)-lock

# Run a bad case (1: target, 2: command, 3: log, 4: expected lines), which must end with 1 and print every line
grade_expect_failure = status=0; $(2) >$(3) 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "$(1): the bad case ended with $$status, not 1"; exit 1; fi; \
	while IFS= read -r pattern; do \
		grep -qE -- "$$pattern" $(3) || { echo "$(1): the bad case never printed $$pattern"; exit 1; }; \
	done <$(4); \
	echo "$(1): the bad case fails as it should"

# Abstract of the grade against the one that make handoff writes for release 1.2, which is release 1.1's:
# same SIZE and PIN shapes
.PHONY: grade-lef-compare
grade-lef-compare: grade-handoff handoff-views scripts/compare_lef.py
	python3 scripts/compare_lef.py --reference $(HANDOFF_DIR)/clid.lef --candidate $(GRADE_DIR)/handoff/clid.lef \
		| tee $(GRADE_DIR)/handoff_work/compare_lef.txt
	@$(call grade_expect_failure,grade-lef-compare,python3 scripts/compare_lef.py \
		--reference tests/cases/lef_compare/reference.lef --candidate tests/cases/lef_compare/candidate.lef,\
		$(GRADE_DIR)/handoff_work/compare_lef_bad.txt,tests/cases/lef_compare/expected)

# DRC windows of the grade that hold column registers, spare cells, SLVT cells of the worst paths or clock
# cells that the tree step hung or sized, each drawn by the full sign-off run or by a seeded DRC run of its own
GRADE_DRC_SEEDS ?=
GRADE_DRC_RUNS = $(BUILD)/signoff/$(GRADE_NAME) $(foreach seed,$(GRADE_DRC_SEEDS),$(BUILD)/signoff/$(GRADE_NAME)-drc-$(seed))
.PHONY: grade-drc-seeds grade-drc-windows
grade-drc-seeds: $(foreach seed,$(GRADE_DRC_SEEDS),$(BUILD)/signoff/$(GRADE_NAME)-drc-$(seed)/report.json)
$(BUILD)/signoff/$(GRADE_NAME)-drc-%/report.json: $(GRADE_LAYOUT_DIR)/final.gds $(GRADE_SOURCE)/design.json
	signoff run signoff/$(GRADE_NAME).toml -D build=$(BUILD) --only drc --seed $* --out $(@D) -j $(SIGNOFF_JOBS)

$(GRADE_LAYOUT_DIR)/reports/drc_instances.txt: $(GRADE_LAYOUT_DIR)/columns.tsv $(GRADE_LAYOUT_DIR)/spares.tsv \
		$(GRADE_LAYOUT_DIR)/reports/final_slvt_cells.txt $(GRADE_LAYOUT_DIR)/final.def
	$(call drc_instances,$(GRADE_LAYOUT_DIR)) >$@

grade-drc-windows: $(GRADE_LAYOUT_DIR)/reports/drc_instances.txt grade-drc-seeds
	python3 scripts/drc_windows.py --def $(GRADE_LAYOUT_DIR)/final.def --runs $(GRADE_DRC_RUNS) \
		--instances $< --out $(GRADE_LAYOUT_DIR)/reports/drc_windows.tsv --jobs 2 | tee $(GRADE_LAYOUT_DIR)/reports/drc_windows.txt
	@$(call grade_expect_failure,grade-drc-windows,python3 scripts/drc_windows.py \
		--def tests/cases/drc_windows/case.def --runs tests/cases/drc_windows/run_seed_3 \
		tests/cases/drc_windows/run_seed_8 --instances tests/cases/drc_windows/instances.txt,\
		$(GRADE_LAYOUT_DIR)/reports/drc_windows_bad.txt,tests/cases/drc_windows/expected)
