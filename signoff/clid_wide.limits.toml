# Huancayo-CLID sign-off limits, as the specification states them, for the derivative clid_wide:
# the same block in a landscape outline, width 1.4 times height

kind = "block"
kit = "asap7"

# ceiling at twice the estimate, corrected from 50,000 to the 40,000 cells that
# the first synthesis counted at the largest NUM_CMUL
cells = 80000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM taken as 3 mW for the power grid
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 3.0
fakeregfile_128x64 = 3.0

# core clock, 1.125 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# fabric (AHB) clock, 400 MHz
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift, 200 MHz on both clock ports
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.075]

# IQ from the FFT
[[timing.port]]
name = ["s_iq_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# LLRs from the demapper
[[timing.port]]
name = ["s_llr_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# HARQ buffer controller, across the baseband
[[timing.port]]
name = ["s_harq_*", "m_harq_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# subband mask to the scheduler
[[timing.port]]
name = ["m_mask_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# AHB-Lite and its reset, timed against hclk
[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports in functional mode, where the chains sit still: a fifth of the period of the chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# every port in scan shift: a fifth of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# drivers and loads of the neighbouring blocks, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained IQ rate, million RE-vectors per second at the core clock
[[goal]]
figure = "bench_sustained_mrev_s"
min = 367

# cycles from a group's last RE-vector to its weight
[[goal]]
figure = "bench_weight_latency_cycles"
max = 32

# the derivative's slot: the die area of release 1.1 at 52% starting utilization (22,275 um2),
# with 1% for rounding to rows and tracks in the new orientation
[[goal]]
figure = "die_area_um2"
max = 22500

# width 1.4 times height
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41
