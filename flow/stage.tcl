# Corners, modes and checks of the later stages

source flow/setup.tcl
set_thread_count $::env(ROUTE_CORES)

# Read the fast corner beside the slow one
foreach library $::env(FAST_LIB_FILES) {
    if {$library ni $::env(LIB_FILES)} { read_liberty $library }
}

# Read both modes, failing on constraints that match nothing
proc read_modes {} {
    foreach mode {func shift} sdc [list $::env(LAYOUT_SDC) $::env(LAYOUT_SHIFT_SDC)] {
        with_output_to_variable messages { read_sdc -mode $mode $sdc }
        puts -nonewline $messages
        set unmatched [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} $messages]
        if {[llength $unmatched]} {
            error "constraints in $sdc match nothing:\n[join $unmatched \n]"
        }
    }

    # Time the functional constraints with ideal inputs too, where a layout asks for it
    # The driving cell adds its delay to every input path, and an integrator may drive a pin with less.
    set ideal [expr {[info exists ::env(IDEAL_INPUT_MODE)] && $::env(IDEAL_INPUT_MODE) ne ""}]
    if {$ideal} {
        set ::clid_skip_driving_cell 1
        with_output_to_variable messages { read_sdc -mode ideal $::env(LAYOUT_SDC) }
        unset ::clid_skip_driving_cell
        puts -nonewline $messages

        # Hold the ideal mode to less uncertainty than the constraints, so that repair with the flow's
        # margin leaves the inputs a few picoseconds over the constraints' own hold and pads no further
        set_mode ideal
        set_clock_uncertainty -hold $::env(IDEAL_HOLD_UNCERTAINTY) [all_clocks]
    }

    # Time each mode at the slow and the fast corner
    if {![info exists ::scenes]} {
        set ::scenes {func_slow func_fast shift_slow shift_fast}
        define_scene func_slow -mode func -liberty $::env(LIB_FILES)
        define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
        define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
        define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
        if {$ideal} {
            lappend ::scenes ideal_slow ideal_fast
            define_scene ideal_slow -mode ideal -liberty $::env(LIB_FILES)
            define_scene ideal_fast -mode ideal -liberty $::env(FAST_LIB_FILES)
        }
    }
    set_mode func
}

# Load a stage with its constraints, cell bars and wire values
# Clock wires are estimated as M5, where the tree runs, in place of the platform's average.
proc load_stage {stage} {
    load_design $stage
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_dont_use $::env(DONT_USE_CELLS)
    set ::clock_tree_built [expr {$stage ne "5_placed"}]
    read_modes
}

# Match the input ports that drive nothing, which the timer lists as unconstrained once clocks propagate
proc unloaded_inputs {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
            lappend names [regsub -all {[][]} [$bterm getName] {\\&}]
        }
    }
    if {![llength $names]} { return {} }
    return "^([join $names |])\$"
}

# Count the logic cells by threshold voltage, taps, fillers and macros aside
proc count_flavours {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)]} continue
        regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
        dict incr counts $flavour
    }
    return $counts
}

# Route in detail, signals on the layers that the global routes keep to
proc route_in_detail {stage} {
    detailed_route -output_drc $::env(LAYOUT_DIR)/reports/${stage}_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -or_seed $::env(ROUTE_SEED) -verbose 1
    set violations [detailed_route_num_drvs]
    puts "$stage: detailed route left $violations violations"
    if {![design_is_routed -verbose]} {
        error "$stage: the design has unrouted nets"
    }
    return $violations
}

# Extract the routed wires and time them
proc extract_wires {stage} {
    set spef $::env(LAYOUT_DIR)/$stage.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_wires $spef
}

# Time extracted wires, with the port budgets counted from them
# The constraints take the register nearest the mean clock arrival as the budgets' reference when they
# are read. Read before the wires, the grade's reference came out 10.7 ps ahead of the mean that
# sign-off finds on its own extraction, so the modes are read again.
proc read_wires {spef} {
    read_spef $spef
    read_modes
}

# Read the rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin] }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock reaches $pin in $scene"
    }
    expr {($early + $late) / 2}
}

# Report the lead of each memory clock pin over the mean register arrival at the fast corner
proc report_memory_clocks {stage} {
    set mean [mean_clock_arrival clk func_fast]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni $::env(MEMORY_CLOCK_PINS)} continue
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            puts [format "%s: %s %.1f ps ahead of the mean at func_fast" $stage $pin [expr {$mean - [clock_arrival $pin func_fast]}]]
        }
    }
}

# Read the column registers and their sites
proc column_registers {} {
    set block [ord::get_db_block]
    set file [open $::env(LAYOUT_DIR)/columns.tsv]
    gets $file
    set found {}
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "column register $name is gone"
        }
        lappend found [list $inst $x $y]
    }
    close $file
    return $found
}

# Check that every column register stands on its site, and hold it there (FIRM is DEF FIXED)
proc check_columns {} {
    set dbu [[ord::get_db_block] getDefUnits]
    set moved 0
    foreach entry [column_registers] {
        lassign $entry inst x y
        lassign [$inst getLocation] at_x at_y
        if {hypot($at_x / double($dbu) - $x, $at_y / double($dbu) - $y) > 1.0} {
            puts "column register [$inst getName] moved from $x $y"
            incr moved
        }
        $inst setPlacementStatus FIRM
    }
    if {$moved} {
        error "$moved column registers stand more than 1 um from their sites"
    }
    puts "every column register on its site"
}

# Report worst setup and hold slack and failing endpoints of each scene
proc report_scenes {stage} {
    set path $::env(LAYOUT_DIR)/reports/${stage}_timing.rpt
    file mkdir [file dirname $path]
    set lines {}
    foreach scene $::scenes {
        set line [format "%-10s" $scene]
        foreach side {max min} {
            set ends [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]
            set worst [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack]
            set slack [expr {[llength $worst] ? [format %.2f [get_property [lindex $worst 0] slack]] : "none"}]
            set total 0.0
            foreach end $ends { set total [expr {$total + [get_property $end slack]}] }
            append line [format "  %s %8s ps, %5d failing, total %9.1f ps" \
                [expr {$side eq "max" ? "setup" : "hold"}] $slack [llength $ends] $total]
        }
        puts "$stage $line"
        lappend lines $line
    }
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
    foreach scene $::scenes {
        foreach side {max min} {
            report_checks -path_delay $side -scenes $scene -group_path_count 3 \
                -fields {slew capacitance fanout} -format full_clock >> $path
        }
    }
}
