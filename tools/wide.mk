# Release 1.4: the derivative clid_wide, release 1.2's function laid out anew in a landscape outline

WIDE_NAME = clid_wide
WIDE_DIR ?= $(BUILD)/$(WIDE_NAME)
WIDE_LAYOUT_DIR = $(WIDE_DIR)/layout

# Release 1.4's core, 174.096 x 123.660 um with a 38.34 um LLR strip, sized from its netlist
WIDE_FLOORPLAN_CORE = 174.096 123.660 38.34

# Baseline macros centred at this share of the core width, midway between the hold buffer pairs
WIDE_BASELINE_CENTER = 0.5

# Port and unit gates hang on the memories' strong buffers here, which clocked the port registers further
# ahead at FF than the grade's smaller ones, for fewer input hold buffers
WIDE_GATE_CLOCK_BUFFERS =

# The tree's buffers are sized for slew before the gates hang, and a tap net may rise 4 ps over its own
# slew, so that the LLR unit can hang on the early tap near the root that keeps its port registers within
# their bound at SS
WIDE_CLOCK_SETTINGS = CLOCK_SIZE_FIRST=1 CLOCK_TAP_SLEW_RISE=4

# Settings of the derivative's flow, beside those of flow/config.mk
# The netlist is the patched RTL's synthesis at release 1.1's clock, which release 1.2 builds for equivalence.
WIDE_SETTINGS = DESIGN_DIR=$(WIDE_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) LAYOUT_DIR=$(WIDE_LAYOUT_DIR) \
	LAYOUT_NETLIST=$(ECO_SYNTH_DIR)/clid.v RTL_FILES="$(ECO_RTL_FILES)" \
	LAYOUT_SDC=constraints/clid_func.sdc LAYOUT_SHIFT_SDC=constraints/clid_shift.sdc \
	FLOORPLAN_OUTLINE=landscape FLOORPLAN_CORE="$(WIDE_FLOORPLAN_CORE)" BASELINE_CENTER=$(WIDE_BASELINE_CENTER) SPARE_GROUPS=50 SLVT_SHARE_LIMIT=28 CLOCK_REVISION=2 $(WIDE_CLOCK_SETTINGS) \
	GATE_CLOCK_BUFFERS="$(WIDE_GATE_CLOCK_BUFFERS)" $(WIDE_EXTRA)
WIDE_EXTRA ?=
WIDE_MAKE = $(MAKE) --no-print-directory $(WIDE_SETTINGS)

.PHONY: wide-floorplan wide-place wide-layout wide-early wide-lock

wide-floorplan: $(ECO_SYNTH_DIR)/clid.v
	$(WIDE_MAKE) layout-floorplan

wide-place: $(ECO_SYNTH_DIR)/clid.v
	$(WIDE_MAKE) layout

wide-layout: $(ECO_SYNTH_DIR)/clid.v
	$(WIDE_MAKE) layout-gds layout-spares layout-routed-picture layout-floorplan-picture layout-hold-report \
		layout-shift-report layout-worst-paths layout-slvt-paths

# Constraints and taps of the derivative's placed layout
wide-early: wide-place $(ECO_SOURCE)/applied
	signoff run signoff/$(WIDE_NAME).toml -D build=$(BUILD) --early $(WIDE_LAYOUT_DIR)/5_placed.def

# The derivative's limits, design file, placed layout and pins in make check
CHECK_TARGETS += wide-lock wide-early wide-check wide-pin-sides

# The derivative's limits against the lock, with its design file
wide-lock: $(ECO_SOURCE)/applied
	signoff run signoff/$(WIDE_NAME).toml -D build=$(BUILD) --only lock,design --out $(BUILD)/signoff/$(WIDE_NAME)-lock

# Sign-off of the derivative, then every own check on its layout
WIDE_OWN_SETTINGS = BUILD=$(BUILD) $(WIDE_SETTINGS) OWN_TB=$(ECO_SOURCE)/tb/clid_tb.sv OWN_WORK=$(BUILD)/own/$(WIDE_NAME) \
	OWN_POWER_LIMIT_MW=26.9
.PHONY: signoff-wide wide-own-checks wide-signoff-run wide-own-checks-run
signoff-wide: wide-layout $(ECO_SOURCE)/applied
	rm -f $(BUILD)/signoff/$(WIDE_NAME).failed
	$(MAKE) wide-signoff-run wide-own-checks-run WIDE_FAILED=$(BUILD)/signoff/$(WIDE_NAME).failed
	test ! -e $(BUILD)/signoff/$(WIDE_NAME).failed

WIDE_FAILED ?= $(BUILD)/signoff/wide.failed
wide-signoff-run: $(ECO_SOURCE)/applied
	mkdir -p $(BUILD)/signoff
	$(call signoff_config,$(WIDE_NAME),$(WIDE_FAILED))

wide-own-checks-run:
	mkdir -p $(BUILD)/signoff
	+$(call own_checks_config,wide-own-checks,$(WIDE_FAILED))

wide-own-checks:
	$(MAKE) --no-print-directory own-checks $(WIDE_OWN_SETTINGS)

# Floorplan, keep-outs, pins, macros, chains and layers of the derivative's placed layout, with the
# bad case of release 1.1
.PHONY: wide-check wide-pin-sides
wide-check: wide-place
	$(WIDE_MAKE) layout-check

# Pin sides and bit order of the floorplan and the placed layout, and a bad case of each kind
WIDE_PORTS = 1151
wide-pin-sides: wide-place scripts/pin_sides.py
	for stage in 1_floorplan 5_placed; do \
		python3 scripts/pin_sides.py --def $(WIDE_LAYOUT_DIR)/$$stage.def --outline landscape \
			--def-die $(WIDE_LAYOUT_DIR)/1_floorplan.def --expect-ports $(WIDE_PORTS) \
			| tee $(WIDE_LAYOUT_DIR)/reports/pin_sides_$$stage.txt | grep -E '^(FAIL|PASS|pin_sides: [0-9])'; \
	done
	@$(call grade_expect_failure,wide-pin-sides,python3 scripts/pin_sides.py --def tests/cases/pin_sides/bad.def \
		--outline landscape --die 176.904 126.36 --expect-ports 1151,\
		$(WIDE_LAYOUT_DIR)/reports/pin_sides_bad_def.txt,tests/cases/pin_sides/expected_def)
	@$(call grade_expect_failure,wide-pin-sides,python3 scripts/pin_sides.py --lef tests/cases/pin_sides/bad.lef \
		--outline landscape --def-die tests/cases/pin_sides/good.def --expect-ports 1151,\
		$(WIDE_LAYOUT_DIR)/reports/pin_sides_bad_lef.txt,tests/cases/pin_sides/expected_lef)

# Hand-off views of the derivative, beside those of releases 1.2 and 1.3, with its abstract held to the pin sides
# The hand-off include exports its folders, so the derivative's are named here, where the environment would win.
WIDE_HANDOFF ?= 1
.PHONY: wide-handoff wide-lef-sides
ifeq ($(WIDE_HANDOFF),1)
handoff: wide-handoff wide-lef-sides
endif
wide-handoff: wide-layout
	$(MAKE) --no-print-directory handoff $(WIDE_SETTINGS) HANDOFF_LAYOUT=$(WIDE_LAYOUT_DIR) \
		HANDOFF_DIR=$(WIDE_DIR)/handoff HANDOFF_WORK=$(WIDE_DIR)/handoff_work \
		HANDOFF_SPARES_PLAN=$(WIDE_LAYOUT_DIR)/spares.tsv GRADE_HANDOFF=0 WIDE_HANDOFF=0

wide-lef-sides: wide-handoff scripts/pin_sides.py
	python3 scripts/pin_sides.py --lef $(WIDE_DIR)/handoff/clid.lef --outline landscape \
		--def-die $(WIDE_LAYOUT_DIR)/final.def --expect-ports $(WIDE_PORTS) | tee $(WIDE_DIR)/handoff_work/lef_sides.txt

# DRC windows of the derivative that hold column registers, spare cells, SLVT cells of the worst paths or
# clock cells that the tree step hung or sized, each drawn by the full sign-off run or by a seeded DRC run of
# its own
WIDE_DRC_SEEDS ?=
WIDE_DRC_RUNS = $(BUILD)/signoff/$(WIDE_NAME) $(foreach seed,$(WIDE_DRC_SEEDS),$(BUILD)/signoff/$(WIDE_NAME)-drc-$(seed))
.PHONY: wide-drc-seeds wide-drc-windows
wide-drc-seeds: $(foreach seed,$(WIDE_DRC_SEEDS),$(BUILD)/signoff/$(WIDE_NAME)-drc-$(seed)/report.json)
$(BUILD)/signoff/$(WIDE_NAME)-drc-%/report.json: $(WIDE_LAYOUT_DIR)/final.gds
	signoff run signoff/$(WIDE_NAME).toml -D build=$(BUILD) --only drc --seed $* --out $(@D) -j $(SIGNOFF_JOBS)

$(WIDE_LAYOUT_DIR)/reports/drc_instances.txt: $(WIDE_LAYOUT_DIR)/columns.tsv $(WIDE_LAYOUT_DIR)/spares.tsv \
		$(WIDE_LAYOUT_DIR)/reports/final_slvt_cells.txt $(WIDE_LAYOUT_DIR)/final.def
	$(call drc_instances,$(WIDE_LAYOUT_DIR)) >$@

wide-drc-windows: $(WIDE_LAYOUT_DIR)/reports/drc_instances.txt wide-drc-seeds
	python3 scripts/drc_windows.py --def $(WIDE_LAYOUT_DIR)/final.def --runs $(WIDE_DRC_RUNS) \
		--instances $< --out $(WIDE_LAYOUT_DIR)/reports/drc_windows.tsv --jobs 2 | tee $(WIDE_LAYOUT_DIR)/reports/drc_windows.txt
