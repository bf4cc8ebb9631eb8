# Layout of clid through placement

LAYOUT_DIR ?= $(DESIGN_DIR)/layout
LAYOUT_NETLIST ?= $(SYNTH_DIR)/clid.v
LAYOUT_SDC ?= constraints/clid_func.sdc
LAYOUT_TOOL ?= laypnr
OPENROAD_EXE ?= openroad

include flow/config.mk
include flow/clock_tree.mk
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC

# A derivative in another outline sets these on the command line; release 1.1's settings leave them empty
FLOORPLAN_OUTLINE ?=
BASELINE_CENTER ?=
SPARE_GROUPS ?=
export FLOORPLAN_OUTLINE BASELINE_CENTER SPARE_GROUPS

CHECK_TARGETS += layout-check

# Inputs and settings that every stage reads; the main SDC sources the files beside it
LAYOUT_COMMON = $(wildcard $(dir $(LAYOUT_SDC))*.sdc) flow/config.mk flow/setup.tcl
LAYOUT_SETTINGS = $(foreach name,LAYOUT_NETLIST LAYOUT_SDC PLATFORM_DIR LIB_FILES CORE_UTILIZATION FLOORPLAN_CORE \
	CORE_ASPECT_RATIO CORE_MARGIN MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y HOLD_BUFFERS_PER_INPUT \
	HOLD_BUF_CELL LLR_INSTANCES BASELINE_MACROS COUNTER_MACROS IO_PLACER_H IO_PLACER_V HARQ_PIN_PITCH \
	TAP_CELL_NAME TAPCELL_DISTANCE PDN_TCL PDN_PIN_LAYER SCAN_CHAINS SCAN_CLOCK_PORTS SCAN_ENABLE_PORT \
	SCAN_EXCLUDE SCAN_LINK_BUFFER_LENGTH SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFERS COVARIANCE_REGISTERS LANE_REGISTERS PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	NUM_CORES,$(name)=$($(name))) $(shell $(LAYOUT_TOOL) -version)$(if $(FLOORPLAN_OUTLINE), \
	$(foreach name,FLOORPLAN_OUTLINE BASELINE_CENTER,$(name)=$($(name))))

# The thread count is pinned, because runs repeat exactly only at a fixed count
LAYOUT_RUN = mkdir -p $(LAYOUT_DIR)/logs && $(LAYOUT_TOOL) -threads $(NUM_CORES) -no_splash -exit \
	-log $(LAYOUT_DIR)/logs/$(basename $(@F)).log

.PHONY: layout layout-floorplan layout-scan layout-place layout-stitch layout-detail layout-picture \
	layout-check

layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-scan: $(LAYOUT_DIR)/2_scan.odb
layout-place: $(LAYOUT_DIR)/3_place.odb
layout-stitch: $(LAYOUT_DIR)/4_stitch.odb
layout-detail: $(LAYOUT_DIR)/5_placed.odb
layout-picture: $(LAYOUT_DIR)/clid_placed.png
layout: layout-detail layout-picture

# Floorplan with macros, pins, taps and grid
$(LAYOUT_DIR)/1_floorplan.sum: $(LAYOUT_NETLIST) $(LAYOUT_SDC) force
	@$(call content_sum,$(LAYOUT_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl $(PDN_TCL),$(LAYOUT_SETTINGS))
$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: $(LAYOUT_DIR)/1_floorplan.sum
	$(LAYOUT_RUN) flow/floorplan.tcl

# Scan flop swap
$(LAYOUT_DIR)/2_scan.sum: $(LAYOUT_DIR)/1_floorplan.odb force
	@$(call content_sum,$(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_COMMON) flow/scan_swap.tcl,$(LAYOUT_SETTINGS))
$(LAYOUT_DIR)/2_scan.odb $(LAYOUT_DIR)/2_scan.def &: $(LAYOUT_DIR)/2_scan.sum
	$(LAYOUT_RUN) flow/scan_swap.tcl

# Register columns, spare cells and global placement
SPARE_SETTINGS = $(foreach name,SPARE_GROUP_PITCH SPARE_CELLS SPARE_TIE_CELLS SPARE_TIED_HIGH,$(name)=$($(name)))$(if \
	$(SPARE_GROUPS), SPARE_GROUPS=$(SPARE_GROUPS))
$(LAYOUT_DIR)/3_place.sum: $(LAYOUT_DIR)/2_scan.odb force
	@$(call content_sum,$(LAYOUT_DIR)/2_scan.def $(LAYOUT_COMMON) flow/columns.tcl flow/spares.tcl flow/place.tcl,\
		$(LAYOUT_SETTINGS) $(SPARE_SETTINGS))
$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/columns.tsv $(LAYOUT_DIR)/spares.tsv &: \
		$(LAYOUT_DIR)/3_place.sum
	$(LAYOUT_RUN) flow/place.tcl

# Scan chains by location
$(LAYOUT_DIR)/4_stitch.sum: $(LAYOUT_DIR)/3_place.odb force
	@$(call content_sum,$(LAYOUT_DIR)/3_place.def $(LAYOUT_COMMON) flow/stitch.tcl,$(LAYOUT_SETTINGS))
$(LAYOUT_DIR)/4_stitch.odb $(LAYOUT_DIR)/4_stitch.def $(LAYOUT_DIR)/chains.tsv &: $(LAYOUT_DIR)/4_stitch.sum
	$(LAYOUT_RUN) flow/stitch.tcl

# Repair, detailed placement and timing
$(LAYOUT_DIR)/5_placed.sum: $(LAYOUT_DIR)/4_stitch.odb force
	@$(call content_sum,$(LAYOUT_DIR)/4_stitch.def $(LAYOUT_DIR)/columns.tsv $(LAYOUT_COMMON) flow/detail.tcl,$(LAYOUT_SETTINGS))
$(LAYOUT_DIR)/5_placed.odb $(LAYOUT_DIR)/5_placed.def $(LAYOUT_DIR)/5_placed.v &: $(LAYOUT_DIR)/5_placed.sum
	$(LAYOUT_RUN) flow/detail.tcl

# Picture of the placed layout
$(LAYOUT_DIR)/clid_placed.png: $(LAYOUT_DIR)/5_placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -threads $(NUM_CORES) -no_splash -exit flow/picture.tcl \
		>$(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

# Hold the layout to the floorplan and scan targets, and show that a bad case fails
LAYOUT_BAD_CASE = tests/cases/floorplan_bad
layout-check: $(LAYOUT_DIR)/5_placed.odb
	$(OPENROAD_EXE) -python -exit flow/check_floorplan.py $(if $(FLOORPLAN_OUTLINE),--outline $(FLOORPLAN_OUTLINE)) \
		--floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(LAYOUT_DIR)/5_placed.def
	@echo "layout-check: $(LAYOUT_BAD_CASE) must fail"
	@status=0; $(OPENROAD_EXE) -python -exit flow/check_floorplan.py --config $(LAYOUT_BAD_CASE)/config.mk \
		--floorplan $(LAYOUT_BAD_CASE)/clid.def --placed $(LAYOUT_BAD_CASE)/clid.def \
		>$(LAYOUT_DIR)/logs/check_bad_case.log 2>&1 || status=$$?; \
	grep '^FAIL' $(LAYOUT_DIR)/logs/check_bad_case.log || true; \
	if [ $$status -ne 1 ]; then echo "layout-check: the bad case ended with $$status, not 1"; exit 1; fi; \
	for name in $$(cat $(LAYOUT_BAD_CASE)/expected_failures); do \
		grep -q "^FAIL $$name:" $(LAYOUT_DIR)/logs/check_bad_case.log \
			|| { echo "layout-check: the bad case passed the $$name check"; exit 1; }; \
	done; \
	echo "layout-check: the bad case fails every check, as it should"

# Layout of clid from the clock tree to GDS

LAYOUT_SHIFT_SDC ?= $(dir $(LAYOUT_SDC))clid_shift.sdc
export LAYOUT_SHIFT_SDC

# Options of the layout tool's own: the tree's skew is bounded, or the tool spends it on timing
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
# Hold repair pads only the ends that miss the margin, since by default it also pads ends that meet it narrowly
export HOLD_REPAIR_ARGS = -hold_missed_only

# Inputs and settings of the later stages, which run on more threads, pinned all the same
ROUTE_COMMON = $(LAYOUT_COMMON) flow/stage.tcl
ROUTE_SETTINGS = $(LAYOUT_SETTINGS) $(foreach name,LAYOUT_SHIFT_SDC FAST_LIB_FILES DONT_USE_CELLS ROUTE_CORES \
	CTS_BUFFERS CTS_ROOT_BUFFER CTS_ARGS HOLD_REPAIR_ARGS MEMORY_CLOCK_PINS MEMORY_CLOCK_LEAD MEMORY_CLOCK_BUFFERS \
	PORT_BUFFER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ROUTING_LAYER_ADJUSTMENT ROUTE_SEED RCX_RULES FILL_CELLS \
	ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_CLOCK_SLEW_LIMIT SLVT_SHARE_LIMIT PORT_CLOCK_GATES PORT_CLOCK_SLOW_LEAD HOLD_DELAY_CELLS,$(name)=$($(name)))$(if \
	$(CLOCK_REVISION),,$(if $(CLOCK_SLEW_TARGET), CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET)))$(if \
	$(CLOCK_REVISION), $(foreach name,CLOCK_REVISION CLOCK_SLEW_TARGET UNIT_CLOCK_GATES GATE_CLOCK_BUFFERS CAPTURE_CLOCK_REGISTERS CAPTURE_CLOCK_REFERENCE \
	CAPTURE_CLOCK_LEAD CAPTURE_CLOCK_GROUP CAPTURE_CLOCK_BUFFERS IDEAL_INPUT_MODE IDEAL_HOLD_UNCERTAINTY,$(name)=$($(name))))$(if \
	$(CLOCK_TREE_PRUNE), CLOCK_TREE_PRUNE=$(CLOCK_TREE_PRUNE))$(if \
	$(CLOCK_SIZE_FIRST), CLOCK_SIZE_FIRST=$(CLOCK_SIZE_FIRST))$(if \
	$(CLOCK_TAP_SLEW_RISE), CLOCK_TAP_SLEW_RISE=$(CLOCK_TAP_SLEW_RISE))$(if \
	$(POWER_RECOVERY), POWER_RECOVERY=$(POWER_RECOVERY) POWER_RECOVERY_MARGIN=$(POWER_RECOVERY_MARGIN))
ROUTE_RUN = mkdir -p $(LAYOUT_DIR)/logs && $(LAYOUT_TOOL) -threads $(ROUTE_CORES) -no_splash -exit \
	-log $(LAYOUT_DIR)/logs/$(basename $(@F)).log

.PHONY: layout-cts layout-groute layout-route layout-antenna layout-fill layout-eco layout-vt layout-final \
	layout-gds layout-routed-picture layout-floorplan-picture layout-spares

layout-cts: $(LAYOUT_DIR)/6_cts.odb
layout-groute: $(LAYOUT_DIR)/7_groute.odb
layout-route: $(LAYOUT_DIR)/8_route.odb
layout-antenna: $(LAYOUT_DIR)/9_antenna.odb
layout-fill: $(LAYOUT_DIR)/10_fill.odb
layout-eco: $(LAYOUT_DIR)/11_eco.odb
layout-vt: $(LAYOUT_DIR)/12_vt.odb $(LAYOUT_DIR)/reports/12_vt_leakage.txt
layout-final: $(LAYOUT_DIR)/final.odb
layout-gds: $(LAYOUT_DIR)/final.gds
layout-routed-picture: $(LAYOUT_DIR)/clid_routed.png

# Clock tree, memory clocks and repair against the tree
$(LAYOUT_DIR)/6_cts.sum: $(LAYOUT_DIR)/5_placed.odb force
	@$(call content_sum,$(LAYOUT_DIR)/5_placed.def $(LAYOUT_DIR)/columns.tsv $(ROUTE_COMMON) flow/cts.tcl,$(ROUTE_SETTINGS))
$(LAYOUT_DIR)/6_cts.odb $(LAYOUT_DIR)/6_cts.def &: $(LAYOUT_DIR)/6_cts.sum
	$(ROUTE_RUN) flow/cts.tcl

# Global route and repair on its wires
$(LAYOUT_DIR)/7_groute.sum: $(LAYOUT_DIR)/6_cts.odb force
	@$(call content_sum,$(LAYOUT_DIR)/6_cts.def $(ROUTE_COMMON) flow/groute.tcl,$(ROUTE_SETTINGS))
$(LAYOUT_DIR)/7_groute.odb $(LAYOUT_DIR)/7_groute.def &: $(LAYOUT_DIR)/7_groute.sum
	$(ROUTE_RUN) flow/groute.tcl

# Detailed route
$(LAYOUT_DIR)/8_route.sum: $(LAYOUT_DIR)/7_groute.odb force
	@$(call content_sum,$(LAYOUT_DIR)/7_groute.def $(ROUTE_COMMON) flow/route.tcl,$(ROUTE_SETTINGS))
$(LAYOUT_DIR)/8_route.odb $(LAYOUT_DIR)/8_route.def &: $(LAYOUT_DIR)/8_route.sum
	$(ROUTE_RUN) flow/route.tcl

# Antenna check and repair
$(LAYOUT_DIR)/9_antenna.sum: $(LAYOUT_DIR)/8_route.odb force
	@$(call content_sum,$(LAYOUT_DIR)/8_route.def $(ROUTE_COMMON) flow/antenna.tcl,$(ROUTE_SETTINGS))
$(LAYOUT_DIR)/9_antenna.odb $(LAYOUT_DIR)/9_antenna.def &: $(LAYOUT_DIR)/9_antenna.sum
	$(ROUTE_RUN) flow/antenna.tcl

# Filler cells, and the extracted wires for the ECO
$(LAYOUT_DIR)/10_fill.sum: $(LAYOUT_DIR)/9_antenna.odb force
	@$(call content_sum,$(LAYOUT_DIR)/9_antenna.def $(ROUTE_COMMON) flow/fill.tcl,$(ROUTE_SETTINGS))
$(LAYOUT_DIR)/10_fill.odb $(LAYOUT_DIR)/10_fill.def $(LAYOUT_DIR)/10_fill.spef &: $(LAYOUT_DIR)/10_fill.sum
	$(ROUTE_RUN) flow/fill.tcl

# ECO of the last violations on the routed database
$(LAYOUT_DIR)/11_eco.sum: $(LAYOUT_DIR)/10_fill.odb force
	@$(call content_sum,$(LAYOUT_DIR)/10_fill.def $(LAYOUT_DIR)/10_fill.spef $(ROUTE_COMMON) flow/eco.tcl,$(ROUTE_SETTINGS))
$(LAYOUT_DIR)/11_eco.odb $(LAYOUT_DIR)/11_eco.def &: $(LAYOUT_DIR)/11_eco.sum
	$(ROUTE_RUN) flow/eco.tcl

# Vt recovery on the routed database, with its own settings beside the others
VT_SETTINGS = $(foreach name,TYPICAL_LIB_FILES VT_SWAPS VT_SETUP_MARGIN,$(name)=$($(name)))
$(LAYOUT_DIR)/12_vt.sum: $(LAYOUT_DIR)/11_eco.odb force
	@$(call content_sum,$(LAYOUT_DIR)/11_eco.def $(LAYOUT_DIR)/11_eco.spef $(ROUTE_COMMON) flow/vt_recover.tcl,\
		$(ROUTE_SETTINGS) $(VT_SETTINGS))
$(LAYOUT_DIR)/12_vt.odb $(LAYOUT_DIR)/12_vt.def $(LAYOUT_DIR)/reports/12_vt_recovery.txt &: $(LAYOUT_DIR)/12_vt.sum
	$(ROUTE_RUN) flow/vt_recover.tcl

# Leakage at SS, TT and FF before and after the Vt recovery
$(LAYOUT_DIR)/reports/12_vt_leakage.txt: $(LAYOUT_DIR)/12_vt.odb flow/leakage.tcl
	for stage in 11_eco 12_vt; do \
		LEAKAGE_STAGE=$$stage $(LAYOUT_TOOL) -threads $(ROUTE_CORES) -no_splash -exit \
			-log $(LAYOUT_DIR)/logs/leakage_$$stage.log flow/leakage.tcl >/dev/null \
			|| { tail -5 $(LAYOUT_DIR)/logs/leakage_$$stage.log; exit 1; }; \
	done
	{ echo "# Leakage and cells by Vt before and after the Vt recovery, written by flow/leakage.tcl"; \
		grep -h '^leakage:' $(foreach stage,11_eco 12_vt,$(LAYOUT_DIR)/logs/leakage_$(stage).log); } >$@
	cat $@

# Final database, DEF, netlist and parasitics
$(LAYOUT_DIR)/final.sum: $(LAYOUT_DIR)/12_vt.odb $(LAYOUT_DIR)/reports/12_vt_leakage.txt force
	@$(call content_sum,$(LAYOUT_DIR)/12_vt.def $(ROUTE_COMMON) flow/final.tcl,$(ROUTE_SETTINGS) $(VT_SETTINGS))
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef &: $(LAYOUT_DIR)/final.sum
	$(ROUTE_RUN) flow/final.tcl

# GDS of the final layout merged with the cells' own by KLayout
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/merge_gds.py
	TOP=clid DEF=$< GDS=$@ python3 flow/merge_gds.py >$(LAYOUT_DIR)/logs/final_gds.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/final_gds.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/logs/final_gds.log

# Picture of the routed layout
$(LAYOUT_DIR)/clid_routed.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	PICTURE_STAGE=final PICTURE_WIDTH=600 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD_EXE) -threads $(ROUTE_CORES) -no_splash -exit flow/picture.tcl \
		>$(LAYOUT_DIR)/logs/routed_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/routed_picture.log; exit 1; }

# Picture of the floorplan, cells coloured by unit
layout-floorplan-picture: $(LAYOUT_DIR)/clid_floorplan.png
$(LAYOUT_DIR)/clid_floorplan.png: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/columns.tsv flow/floorplan_picture.tcl
	PICTURE_STAGE=final PICTURE_WIDTH=640 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD_EXE) -gui -threads $(NUM_CORES) -no_splash -exit flow/floorplan_picture.tcl \
		>$(LAYOUT_DIR)/logs/floorplan_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/floorplan_picture.log; exit 1; }

# Worst setup and hold paths of the final layout, with what limits each
.PHONY: layout-worst-paths
layout-worst-paths: $(LAYOUT_DIR)/reports/final_worst_paths.txt
$(LAYOUT_DIR)/reports/final_worst_paths.txt: export WORST_PATHS_STAGE = final
$(LAYOUT_DIR)/reports/final_worst_paths.txt: $(LAYOUT_DIR)/final.odb flow/worst_paths.tcl
	$(ROUTE_RUN) flow/worst_paths.tcl
	grep -A8 '^scene ' $(LAYOUT_DIR)/logs/final_worst_paths.log >$@
	cat $@

# Instances whose DRC windows must be drawn (1: layout folder): column registers, spare cells, SLVT cells of
# the worst paths, and the clock cells that the tree step hung or sized, from the final DEF and the tree's log
drc_instances = { echo "\# column registers, spare cells, SLVT cells of the worst paths and the clock cells that the tree step hung or sized"; \
	tail -n +2 $(1)/columns.tsv | cut -f1; tail -n +2 $(1)/spares.tsv | cut -f1; grep -v '^\#' $(1)/reports/final_slvt_cells.txt; \
	grep -oE '^ *- (memory|port|unit|capture)_clock_buffer_[0-9]+ ' $(1)/final.def | awk '{print $$2}'; \
	grep -E ': sized to ' $(1)/logs/6_cts.log | cut -d: -f1 | sort -u; }

# Hold buffers of the final layout by path class, with the stage that added each
.PHONY: layout-hold-report
layout-hold-report: $(LAYOUT_DIR)/reports/final_hold_buffers.txt
$(LAYOUT_DIR)/reports/final_hold_buffers.tsv: export HOLD_REPORT_STAGE = final
$(LAYOUT_DIR)/reports/final_hold_buffers.tsv: $(LAYOUT_DIR)/final.odb flow/hold_report.tcl
	$(ROUTE_RUN) flow/hold_report.tcl
$(LAYOUT_DIR)/reports/final_hold_buffers.txt: $(LAYOUT_DIR)/reports/final_hold_buffers.tsv scripts/hold_breakdown.py
	python3 scripts/hold_breakdown.py $< $(foreach stage,6_cts 7_groute 11_eco,$(LAYOUT_DIR)/$(stage).def) | tee $@

# Shift mode timing of the final layout by path class, with the scan enable tree
.PHONY: layout-shift-report
layout-shift-report: $(LAYOUT_DIR)/reports/final_shift.txt
$(LAYOUT_DIR)/reports/final_shift.txt: export SHIFT_REPORT_STAGE = final
$(LAYOUT_DIR)/reports/final_shift.txt: $(LAYOUT_DIR)/final.odb flow/shift_report.tcl
	$(ROUTE_RUN) flow/shift_report.tcl

# Hold slack of the near ends at FF by parasitics source, against sign-off's extraction
# Run it after a sign-off run, whose parasitics it reads.
HOLD_SIGNOFF_SPEF ?= $(BUILD)/signoff/clid/parasitics/FF.spef
.PHONY: hold-estimates
hold-estimates: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/7_groute.odb
	test -e $(HOLD_SIGNOFF_SPEF) || { echo "hold-estimates: no sign-off parasitics $(HOLD_SIGNOFF_SPEF)"; exit 1; }
	for source in signoff placement global_route flow; do \
		HOLD_SLACKS_SOURCE=$$source HOLD_SLACKS_SPEF=$(HOLD_SIGNOFF_SPEF) $(LAYOUT_TOOL) -threads $(ROUTE_CORES) \
			-no_splash -exit -log $(LAYOUT_DIR)/logs/hold_slacks_$$source.log flow/hold_slacks.tcl >/dev/null \
			|| { tail -5 $(LAYOUT_DIR)/logs/hold_slacks_$$source.log; exit 1; }; \
		grep '^hold_slacks:' $(LAYOUT_DIR)/logs/hold_slacks_$$source.log; \
	done
	python3 scripts/compare_hold.py $(LAYOUT_DIR)/reports/hold_slacks_signoff.tsv \
		$(foreach source,placement global_route flow,$(LAYOUT_DIR)/reports/hold_slacks_$(source).tsv) \
		| tee $(LAYOUT_DIR)/reports/hold_estimates.txt

# Worst paths on sign-off's extraction, after a sign-off run
SIGNOFF_SPEF ?= $(BUILD)/signoff/clid/parasitics/SS.spef
.PHONY: signoff-worst-paths
signoff-worst-paths: export WORST_PATHS_STAGE = final
signoff-worst-paths: export WORST_PATHS_SPEF = $(SIGNOFF_SPEF)
signoff-worst-paths: $(LAYOUT_DIR)/final.odb
	test -e $(SIGNOFF_SPEF) || { echo "signoff-worst-paths: no sign-off parasitics $(SIGNOFF_SPEF)"; exit 1; }
	$(LAYOUT_TOOL) -threads $(ROUTE_CORES) -no_splash -exit -log $(LAYOUT_DIR)/logs/signoff_worst_paths.log \
		flow/worst_paths.tcl >/dev/null
	grep -A8 '^scene ' $(LAYOUT_DIR)/logs/signoff_worst_paths.log | tee $(LAYOUT_DIR)/reports/signoff_worst_paths.txt

# Spare cells of the final layout, checked against their plan, and a broken copy that must fail
# Every register must have a spare group within SPARE_REACH um of it.
SPARE_REACH ?= 15
SPARES_BAD = $(LAYOUT_DIR)/spares_bad
layout-spares: $(LAYOUT_DIR)/reports/spares.tsv $(SPARES_BAD)/failed
export SPARE_REACH
export SPARES_PLAN = $(LAYOUT_DIR)/spares.tsv
$(LAYOUT_DIR)/reports/spares.tsv: export SPARES_DB = $(LAYOUT_DIR)/final.odb
$(LAYOUT_DIR)/reports/spares.tsv: export SPARES_OUT = $(LAYOUT_DIR)/reports/spares.tsv
$(LAYOUT_DIR)/reports/spares.tsv: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/spares.tsv flow/spares_report.tcl flow/spare_ties.tcl
	$(ROUTE_RUN) flow/spares_report.tcl | grep '^spares: ' || { tail -5 $(LAYOUT_DIR)/logs/spares.log; exit 1; }
$(SPARES_BAD)/failed: $(LAYOUT_DIR)/reports/spares.tsv tests/cases/spares_bad/mutate.tcl tests/cases/spares_bad/expected
	rm -rf $(@D) && mkdir -p $(@D)
	SPARES_DB=$(LAYOUT_DIR)/final.odb SPARES_BAD_DB=$(@D)/final.odb $(LAYOUT_TOOL) -threads 1 -no_splash -exit tests/cases/spares_bad/mutate.tcl >$(@D)/mutate.log 2>&1 \
		|| { tail -5 $(@D)/mutate.log; exit 1; }
	@status=0; SPARES_DB=$(@D)/final.odb SPARES_OUT=$(@D)/spares.tsv $(LAYOUT_TOOL) -threads 1 -no_splash -exit flow/spares_report.tcl >$(@D)/check.log 2>&1 || status=$$?; \
	grep '^spares: ' $(@D)/check.log || true; \
	if [ $$status -eq 0 ]; then echo "layout-spares: FAIL the broken copy passed"; exit 1; fi; \
	while IFS= read -r line; do \
		grep -qF -- "$$line" $(@D)/check.log || { echo "layout-spares: FAIL the broken copy never printed '$$line'"; exit 1; }; \
	done <tests/cases/spares_bad/expected; \
	echo "layout-spares: the broken copy fails as it should" | tee $@

# SLVT cells on the worst setup paths of the final layout
SLVT_PATHS_COUNT ?= 200
.PHONY: layout-slvt-paths
layout-slvt-paths: $(LAYOUT_DIR)/reports/final_slvt_cells.txt
$(LAYOUT_DIR)/reports/final_slvt_cells.txt: export SLVT_PATHS_STAGE = final
$(LAYOUT_DIR)/reports/final_slvt_cells.txt: export SLVT_PATHS_COUNT := $(SLVT_PATHS_COUNT)
$(LAYOUT_DIR)/reports/final_slvt_cells.txt: $(LAYOUT_DIR)/final.odb flow/slvt_paths.tcl
	$(ROUTE_RUN) flow/slvt_paths.tcl | grep '^slvt_paths: ' || { tail -5 $(LAYOUT_DIR)/logs/final_slvt_cells.log; exit 1; }
