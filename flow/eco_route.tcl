# Detailed route of the functional ECO

source flow/stage.tcl
load_stage 1_rewire
set block [ord::get_db_block]

# Route the open nets in detail
file mkdir $::env(LAYOUT_DIR)/reports
route_in_detail final

# Check that every cell stands where it stood
check_placement -verbose
check_columns
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database, the DEF and the netlist without taps and fillers
save_stage final
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(LAYOUT_DIR)/final.v

# Count the logic cells by threshold voltage
set counts [count_flavours]
set logic [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
    puts [format "final: %6d %s cells, %.1f%%" $count $flavour [expr {100.0 * $count / $logic}]]
}

# Time the extracted wires
extract_wires final
report_scenes final
report_memory_clocks final
report_clock_skew
report_design_area
check_constraints [unloaded_inputs]
