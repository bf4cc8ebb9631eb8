# Timing ECO of clid on the routed database

source flow/stage.tcl
load_stage 10_fill
set block [ord::get_db_block]

# Count the ends under the ECO margins in every scene, and the broken slew, load and fanout limits
proc count_misses {} {
    set misses 0
    foreach scene $::scenes {
        foreach side {max min} margin [list $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)] {
            incr misses [llength [find_timing_paths -path_delay $side -scenes $scene -slack_max $margin \
                -group_path_count 100000 -endpoint_path_count 1]]
        }
    }
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set broken [regexp -all {VIOLATED} $limits]
    puts "$misses ends under the ECO margins, $broken broken limits"
    expr {$misses + $broken}
}

# Time the wires as the fill stage extracted them
# Extraction here would drop the router's patches from the database that is saved.
read_spef $::env(LAYOUT_DIR)/10_fill.spef
if {![count_misses]} {
    puts "11_eco: nothing to repair"
    save_stage 11_eco
    report_scenes 11_eco
    exit
}

# Take the fillers out and open the global routes for edits
remove_fillers
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair the limits, then setup and hold, on the extracted wires
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# Repair hold with delay cells, which the cell bars keep out of every other repair for their weak drive
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(HOLD_DELAY_CELLS)

# Legalize the new and resized cells alone, holding the others where they stand
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "11_eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [llength $held] held"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Route the changed nets
global_route -end_incremental
route_in_detail 11_eco

# Fill the rows again and check
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_columns
global_connect
check_supplies
save_stage 11_eco

# Time the new wires
extract_wires 11_eco
count_misses
report_scenes 11_eco
check_constraints [unloaded_inputs]
