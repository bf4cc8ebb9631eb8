# clid clocks, ports and crossings

# Check the mode
if {![info exists clid_mode] || $clid_mode ni {func shift}} {
    error "clid_common.sdc: set clid_mode to func or shift, or read clid_func.sdc or clid_shift.sdc"
}

# Take clocks as ideal until the tree is built
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Periods in ps; a speed grade's constraints set clid_core_period before reading this file
if {$clid_mode eq "func"} {
    set core_period 888.8
    if {[info exists clid_core_period]} {
        set core_period $clid_core_period
    }
    set fabric_period 2500
} else {
    set core_period 5000
    set fabric_period 5000
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Propagate clocks once the tree is built
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
if {$clid_mode eq "func"} {
    # Scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # The core reset runs through its synchronizer in functional mode
    set_case_analysis 0 [get_ports test_mode]
} else {
    # The tester drives the core reset through the synchronizer bypass in shift mode
    set_case_analysis 1 [get_ports test_mode]
}

# Neighbouring drivers and loads, in fF
# A reader that sets clid_skip_driving_cell to 1 gets ideal inputs, as the block's timing views need,
# because the timing model would count the clock port's driver into every arc.
if {![info exists ::clid_skip_driving_cell] || !$::clid_skip_driving_cell} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the macros, whose Liberty is one typical view for every corner
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set fabric_arrival [at_mean_arrival hclk]

if {$clid_mode eq "func"} {
    # IQ stream from the FFT
    set iq_inputs [get_ports s_iq_* -filter "direction == input"]
    set_input_delay {*}$core_arrival -max 320 $iq_inputs
    set_input_delay {*}$core_arrival -min 0 $iq_inputs
    set_output_delay {*}$core_arrival -max 320 [get_ports s_iq_tready]
    set_output_delay {*}$core_arrival -min 0 [get_ports s_iq_tready]

    # LLR stream from the demapper
    set llr_inputs [get_ports s_llr_* -filter "direction == input"]
    set_input_delay {*}$core_arrival -max 355 $llr_inputs
    set_input_delay {*}$core_arrival -min 0 $llr_inputs
    set_output_delay {*}$core_arrival -max 355 [get_ports s_llr_tready]
    set_output_delay {*}$core_arrival -min 0 [get_ports s_llr_tready]

    # HARQ buffer controller
    set harq_inputs [get_ports {s_harq_* m_harq_*} -filter "direction == input"]
    set harq_outputs [get_ports {s_harq_* m_harq_*} -filter "direction == output"]
    set_input_delay {*}$core_arrival -max 445 $harq_inputs
    set_input_delay {*}$core_arrival -min 0 $harq_inputs
    set_output_delay {*}$core_arrival -max 445 $harq_outputs
    set_output_delay {*}$core_arrival -min 0 $harq_outputs

    # Subband mask to the scheduler
    set mask_outputs [get_ports m_mask_* -filter "direction == output"]
    set_input_delay {*}$core_arrival -max 400 [get_ports m_mask_ready]
    set_input_delay {*}$core_arrival -min 0 [get_ports m_mask_ready]
    set_output_delay {*}$core_arrival -max 400 $mask_outputs
    set_output_delay {*}$core_arrival -min 0 $mask_outputs

    # AHB-Lite and its reset
    set ahb_inputs [get_ports {ahb_* hresetn} -filter "direction == input"]
    set ahb_outputs [get_ports ahb_* -filter "direction == output"]
    set_input_delay {*}$fabric_arrival -max 1000 $ahb_inputs
    set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
    set_output_delay {*}$fabric_arrival -max 1000 $ahb_outputs
    set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

    # Scan ports, at a fifth of the period of their chain's clock
    # The stitching puts the fabric's flops on the last chain, so its ports
    # count from hclk and the others from clk.
    set scan_budget [expr {0.2 * $core_period}]
    set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
    set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
    set_input_delay {*}$core_arrival -max $scan_budget $core_scan_in
    set_input_delay {*}$core_arrival -min 0 $core_scan_in
    set_output_delay {*}$core_arrival -max $scan_budget $core_scan_out
    set_output_delay {*}$core_arrival -min 0 $core_scan_out
    set fabric_scan_budget [expr {0.2 * $fabric_period}]
    set_input_delay {*}$fabric_arrival -max $fabric_scan_budget [get_ports {scan_in[15]}]
    set_input_delay {*}$fabric_arrival -min 0 [get_ports {scan_in[15]}]
    set_output_delay {*}$fabric_arrival -max $fabric_scan_budget [get_ports {scan_out[15]}]
    set_output_delay {*}$fabric_arrival -min 0 [get_ports {scan_out[15]}]

    # Core reset, asserted at any time and released through its synchronizer
    set_input_delay {*}$core_arrival 0 [get_ports rst_n]
    # Bound the core reset to one core period, since only its synchronizer and the bypass mux take it
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
    # Drop hold on the core reset, since the synchronizer resolves its release
    set_false_path -hold -from [get_ports rst_n]
} else {
    set shift_budget [expr {0.2 * $core_period}]

    # Core ports, the core reset included
    set core_inputs [get_ports {s_* m_* rst_n} -filter "direction == input"]
    set core_outputs [get_ports {s_* m_*} -filter "direction == output"]
    set_input_delay {*}$core_arrival -max $shift_budget $core_inputs
    set_input_delay {*}$core_arrival -min 0 $core_inputs
    set_output_delay {*}$core_arrival -max $shift_budget $core_outputs
    set_output_delay {*}$core_arrival -min 0 $core_outputs

    # Fabric ports
    set ahb_inputs [get_ports {ahb_* hresetn} -filter "direction == input"]
    set ahb_outputs [get_ports ahb_* -filter "direction == output"]
    set_input_delay {*}$fabric_arrival -max $shift_budget $ahb_inputs
    set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
    set_output_delay {*}$fabric_arrival -max $shift_budget $ahb_outputs
    set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

    # Scan ports against both clocks, since a chain holds flops of one clock and either may feed a port
    set_input_delay {*}$core_arrival -max $shift_budget [get_ports scan_in*]
    set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
    set_input_delay {*}$fabric_arrival -max $shift_budget -add_delay [get_ports scan_in*]
    set_input_delay {*}$fabric_arrival -min 0 -add_delay [get_ports scan_in*]
    set_output_delay {*}$core_arrival -max $shift_budget [get_ports scan_out*]
    set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
    set_output_delay {*}$fabric_arrival -max $shift_budget -add_delay [get_ports scan_out*]
    set_output_delay {*}$fabric_arrival -min 0 -add_delay [get_ports scan_out*]

    # Scan enable against both clocks, since it reaches the flops and clock gates of each
    # It is left free in this mode, so that the shift cycles, the capture cycles between
    # them and the enable's own paths to every SE pin are all timed at the shift period.
    set_input_delay {*}$core_arrival -max $shift_budget [get_ports scan_en]
    set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
    set_input_delay {*}$fabric_arrival -max $shift_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$fabric_arrival -min 0 -add_delay [get_ports scan_en]
}

# Core and fabric crossings
# Bound core to fabric paths to one fabric period, since each goes through a synchronizer or is held under a synchronized request
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $fabric_period
# Bound fabric to core paths to one core period, for the same reason
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $core_period
# Drop hold from core to fabric, since the receiving synchronizer or request decides when data is taken
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Drop hold from fabric to core, for the same reason
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
