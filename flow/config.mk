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
# Core width, core height and LLR strip height in um, empty to size the core from the netlist
# The outline was sized from the netlist at RTL freeze and is part of the integration, so later
# netlists keep release 1.1's core.
export FLOORPLAN_CORE ?= 123.984 174.420 38.34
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
# Links longer than this, in um, get a buffer at the driving flop
export SCAN_LINK_BUFFER_LENGTH = 20
# Scan enable tree: most pins a buffer drives, and the buffer of each level from the SE pins up
export SCAN_ENABLE_FANOUT = 32
export SCAN_ENABLE_BUFFERS = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Columns of registers beside the macros, lane columns nearest the pin edge first:
# write, read, input and output lane registers
export COVARIANCE_REGISTERS = ^cov[./]accumulator\[
export LANE_REGISTERS = ^llr[./]llr_skid_data0\[ ^llr[./]prefetch_data0\[ \
	^llr[./]llr_port_data\[ ^llr[./]m_harq_tdata\[

# Spare cells, one group of these cells and two tie cells at each point of a grid of this pitch in um
# The library has no 2-input mux, so AO22x1 stands in for one, with a spare inverter for its select.
export SPARE_GROUP_PITCH = 20
export SPARE_CELLS = INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
	NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L \
	DFFASRHQNx1_ASAP7_75t_L
export SPARE_TIE_CELLS = TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
export SPARE_TIED_HIGH = RESETN SETN

# Placement
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export NUM_CORES = 4

# Corners and cells of the stages from the clock tree on, which time both modes together
export FAST_LIB_FILES = $(subst _SS_,_FF_,$(LIB_FILES))
export TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(LIB_FILES))
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL \
	DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL ICG*DC_ASAP7_75t_L
export ROUTE_CORES = 8

# Port buffers and clock tree
export PORT_BUFFER = BUFx2_ASAP7_75t_L
export CTS_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
	BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_MAX_SKEW = 25
export CTS_MAX_SLEW = 50
export MEMORY_CLOCK_PINS = clk rclk wclk
export MEMORY_CLOCK_LEAD = 35
export MEMORY_CLOCK_BUFFERS = BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Timing repair
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 5
# Delay cells for hold repair alone
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
export ROUTE_SEED = 0
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Fill
export FILL_CELLS = $(foreach vt,L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ECO on the routed database
# The ECO repairs hold to 6 ps, since sign-off's extraction has read hold up to 5.1 ps below the flow's.
# It repairs setup to 6 ps, since sign-off times each corner alone and so counts the port budgets at SS
# from a register that the grade clocked 5.7 ps after the flow's, which serves both corners at once.
export ECO_SETUP_MARGIN = 6
export ECO_HOLD_MARGIN = 6
# The ECO sizes up clock buffers whose loads slew over 55 ps at SS, which leaves 5 ps under the bar
export ECO_CLOCK_SLEW_LIMIT = 55

# Vt recovery after the ECO, SLVT to LVT where setup keeps its margin in the flow's extraction
export VT_SWAPS = SL:L
export VT_SETUP_MARGIN = 33

# Final checks and GDS merge
export SLVT_SHARE_LIMIT = 6
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = fake(ram|regfile)_.*

# Port register gates, clocked ahead of the mean by the lead after the colon, in ps at FF
export PORT_CLOCK_GATES = ^llr[./]u_llr_port_gate:15 ^llr[./]u_harq_port_gate:15 ^quant[./]u_port_gate:15 \
	^quant[./]u_port_data_gate:15
# Largest lead of those registers at SS right after the tree
# Leads grew by 10 to 15 ps at FF and 20 to 30 at SS from the tree to the routed layout, and the
# clocks check bounds them at 44.4 ps (5% of the period). Leads of 15 ps read 38.8 ps at SS there.
export PORT_CLOCK_SLOW_LEAD = 20
