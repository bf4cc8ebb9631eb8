# Layout settings for clid

# Platform
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# LVT is the base Vt and SLVT the fast one; RVT is left out, so that repair
# never swaps a cell to the slower threshold
export SC_LEF = $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export PLACE_SITE = asap7sc7p5t
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MACRO_MASTERS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64

# Slow corner libraries, cells before macros
export LIB_FILES = $(foreach vt,LVT SLVT,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.4
export CORE_MARGIN = 1.08
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export HOLD_BUFFERS_PER_INPUT = 5
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_L
export LLR_INSTANCES = ^llr[./]
export BASELINE_MACROS = baseline_low baseline_high
export COUNTER_MACROS = counter_low counter_high

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export HARQ_PIN_PITCH = 0.2

# Taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25

# Power grid
export PDN_TCL = flow/pdn.tcl
export PDN_PIN_LAYER = M9

# Scan
export SCAN_CHAINS = 16
export SCAN_CLOCK_PORTS = clk hclk
export SCAN_ENABLE_PORT = scan_en
export SCAN_EXCLUDE = ^reset_sync[./]release_stage

# Columns of registers beside the macros, lane columns nearest the pin edge first:
# write, read, input and output lane registers
export COVARIANCE_REGISTERS = ^cov[./]accumulator\[
export LANE_REGISTERS = ^llr[./]llr_skid_data0\[ ^llr[./]prefetch_data0\[ \
	^llr[./]llr_port_data\[ ^llr[./]m_harq_tdata\[

# Placement
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export NUM_CORES = 4
