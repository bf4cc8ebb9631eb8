# Final database of clid

source flow/stage.tcl
load_stage 12_vt
set block [ord::get_db_block]

# Check placement, columns and supplies
check_placement -verbose
check_columns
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
set slvt_share [expr {100.0 * ([dict exists $counts SL] ? [dict get $counts SL] : 0) / $logic}]
if {$slvt_share > $::env(SLVT_SHARE_LIMIT)} {
    error [format "SLVT cells are %.1f%% of the logic, over %s%%" $slvt_share $::env(SLVT_SHARE_LIMIT)]
}

# Time the extracted wires
extract_wires final
report_scenes final
report_memory_clocks final
report_clock_skew
report_design_area
check_constraints [unloaded_inputs]
