# Repair and detailed placement of clid

source flow/setup.tcl
load_design 4_stitch
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Buffer long and heavy nets
# Ports under case analysis are buffered too, or the scan enable keeps every load.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
repair_design -case_ports

# Check that the scan enable got a buffer tree
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set fanout [llength [$scan_enable getITerms]]
puts "scan enable port drives $fanout pins"
if {$fanout > 32} {
    error "scan enable drives $fanout pins without a buffer tree"
}

# Legalize and refine the placement
detailed_placement
improve_placement
check_placement -verbose
global_connect

# Check that every column register stands on its site
set file [open $::env(LAYOUT_DIR)/columns.tsv]
gets $file
set moved 0
while {[gets $file line] >= 0} {
    lassign [split $line \t] name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "column register $name is gone"
    }
    lassign [$inst getLocation] at_x at_y
    if {hypot($at_x / double($dbu) - $x, $at_y / double($dbu) - $y) > 1.0} {
        puts "column register $name moved from $x $y"
        incr moved
    }
}
close $file
if {$moved} {
    error "$moved column registers stand more than 1 um from their sites"
}
puts "every column register on its site"

# Report timing at the slow corner
estimate_parasitics -placement
file mkdir $::env(LAYOUT_DIR)/reports
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} \
    > $::env(LAYOUT_DIR)/reports/5_placed_timing.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 >> $::env(LAYOUT_DIR)/reports/5_placed_timing.rpt
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

check_constraints
check_supplies
save_stage 5_placed

# Write the netlist without taps for equivalence checks
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(LAYOUT_DIR)/5_placed.v
