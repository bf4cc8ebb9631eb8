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

# Find the port registers of clk whose clock leads the mean by more than the clocks check allows at SS,
# less 5 ps for the gap between the flow's extraction and sign-off's
# The bound is 5% of the period or 30 ps, whichever is larger. Ungated registers on the trunk's leaves
# lead the gated ones most.
proc leading_port_registers {} {
    set period [get_property [get_clocks clk] period]
    set bound [expr {max(0.05 * $period, 30.0) - 5.0}]
    set mean [mean_clock_arrival clk func_slow]
    set registers {}
    foreach {side direction} {from input to output} {
        set ports [get_ports -filter "direction == $direction" {s_* m_*}]
        foreach path [find_timing_paths -$side $ports -scenes func_slow -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
            if {[get_property $pin is_port]} continue
            set name [get_full_name [get_property $pin instance]]
            set master [[[ord::get_db_block] findInst $name] getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                dict set registers $name 1
            }
        }
    }
    set leading {}
    foreach name [dict keys $registers] {
        set clock_pin [get_pins $name/CLK]
        set lead [expr {$mean - [clock_arrival $clock_pin func_slow]}]
        if {$lead > $bound} {
            puts [format "11_eco: port register %s leads the mean by %.1f ps at func_slow, over %.1f ps" $name $lead $bound]
            lappend leading $name
        }
    }
    puts "11_eco: [dict size $registers] port registers of clk, [llength $leading] leading by more than [format %.1f $bound] ps"
    return $leading
}

# Find the clock buffers whose loads slew over the ECO's limit at the slow corner
# The tree stage holds its nets to the slew target by the placement estimate, which read one routed
# tap net of the grade 13 ps low.
proc slow_clock_buffers {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
            foreach edge {rise fall} { set worst [expr {max($worst, [get_property $pin slew_max_$edge])}] }
        }
        if {$worst > $::env(ECO_CLOCK_SLEW_LIMIT)} { lappend found [list $inst $worst] }
    }
    return $found
}

# Time the wires as the fill stage extracted them
# Extraction here would drop the router's patches from the database that is saved.
read_wires $::env(LAYOUT_DIR)/10_fill.spef
set leading [leading_port_registers]
set slow_clocks [slow_clock_buffers]
if {![count_misses] && ![llength $leading] && ![llength $slow_clocks]} {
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

# Clock the leading port registers later through a buffer of their own
foreach name $leading {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins [get_pins $name/CLK] -buffer_name port_lead \
        -net_name port_lead
}

# Size the slow clock buffers up the tree's list, one step at a time, until their loads meet the limit
for {set round 0} {$round < 3 && [llength $slow_clocks]} {incr round} {
    foreach entry $slow_clocks {
        lassign $entry inst worst
        set master [[$inst getMaster] getName]
        set next [lindex $::env(CTS_BUFFERS) [expr {[lsearch $::env(CTS_BUFFERS) $master] + 1}]]
        if {[lsearch $::env(CTS_BUFFERS) $master] < 0 || $next eq ""} {
            puts [format "11_eco: clock buffer %s (%s) leaves its loads at %.1f ps, with no larger buffer" \
                [$inst getName] $master $worst]
            continue
        }
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [$inst getName] $next
        $inst setDoNotTouch $keep
        puts [format "11_eco: clock buffer %s from %s to %s, its loads at %.1f ps" [$inst getName] $master $next $worst]
    }
    set slow_clocks [slow_clock_buffers]
}

# Repair the limits, then setup and hold, on the extracted wires
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# Take the SLVT twin of a clock gate whose enable still misses the setup margin
# Setup repair leaves the clock gates alone, and the twin has the same pins and size with a shorter
# setup time. The grade's enable from m_harq_tready kept 0.46 ps after repair, and 8.8 ps with the twin.
foreach inst [$block getInsts] {
    if {![regexp {^(ICGx\w+_ASAP7_75t)_L$} [[$inst getMaster] getName] -> stem]} continue
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {![string is double -strict $slack] || $slack >= $::env(ECO_SETUP_MARGIN)} continue
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] ${stem}_SL
    $inst setDoNotTouch $keep
    puts [format "11_eco: clock gate %s to %s_SL, its enable at %.2f ps" [$inst getName] $stem $slack]
}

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
foreach entry [slow_clock_buffers] {
    puts [format "11_eco: clock buffer %s still leaves its loads at %.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]]
}
report_scenes 11_eco
check_constraints [unloaded_inputs]
