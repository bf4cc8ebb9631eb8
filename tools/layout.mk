# Layout of clid through placement

LAYOUT_DIR ?= $(DESIGN_DIR)/layout
LAYOUT_NETLIST ?= $(SYNTH_DIR)/clid.v
LAYOUT_SDC ?= constraints/clid_func.sdc
LAYOUT_TOOL ?= laypnr
OPENROAD_EXE ?= openroad

include flow/config.mk
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC

CHECK_TARGETS += layout-check

# Inputs and settings that every stage reads; the main SDC sources the files beside it
LAYOUT_COMMON = $(wildcard $(dir $(LAYOUT_SDC))*.sdc) flow/config.mk flow/setup.tcl
LAYOUT_SETTINGS = $(foreach name,LAYOUT_NETLIST LAYOUT_SDC PLATFORM_DIR LIB_FILES CORE_UTILIZATION \
	CORE_ASPECT_RATIO CORE_MARGIN MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y HOLD_BUFFERS_PER_INPUT \
	HOLD_BUF_CELL LLR_INSTANCES BASELINE_MACROS COUNTER_MACROS IO_PLACER_H IO_PLACER_V HARQ_PIN_PITCH \
	TAP_CELL_NAME TAPCELL_DISTANCE PDN_TCL PDN_PIN_LAYER SCAN_CHAINS SCAN_CLOCK_PORTS SCAN_ENABLE_PORT \
	SCAN_EXCLUDE COVARIANCE_REGISTERS LANE_REGISTERS PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	NUM_CORES,$(name)=$($(name))) $(shell $(LAYOUT_TOOL) -version)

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

# Register columns and global placement
$(LAYOUT_DIR)/3_place.sum: $(LAYOUT_DIR)/2_scan.odb force
	@$(call content_sum,$(LAYOUT_DIR)/2_scan.def $(LAYOUT_COMMON) flow/columns.tcl flow/place.tcl,$(LAYOUT_SETTINGS))
$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/columns.tsv &: $(LAYOUT_DIR)/3_place.sum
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
	$(OPENROAD_EXE) -python -exit flow/check_floorplan.py \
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
