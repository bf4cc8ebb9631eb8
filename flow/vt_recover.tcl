# Vt recovery of clid on the routed database

source flow/stage.tcl
set start [clock seconds]
load_stage 11_eco
set block [ord::get_db_block]

# Time the wires as the ECO extracted them
# A twin has the same pins and size, so the wires and their parasitics stay as they are.
read_wires $::env(LAYOUT_DIR)/11_eco.spef

# Report the cells by Vt and the worst slacks, keeping the lines for the report file
set recovery_lines {}
proc report_recovery {label} {
    set lines {}
    set counts [count_flavours]
    set logic [tcl::mathop::+ {*}[dict values $counts]]
    foreach flavour {SL L R} {
        set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
        lappend lines [format "%-6s %6d %-2s cells, %4.1f%%" $label $count $flavour [expr {100.0 * $count / $logic}]]
    }
    foreach scene $::scenes {
        lappend lines [format "%-6s worst setup %8.2f ps, hold %6.2f ps at %s" $label \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] $scene]
    }
    foreach line $lines { puts "12_vt: $line" }
    lappend ::recovery_lines {*}$lines
}

report_recovery before

# Pair each master with its twin of the other Vt
# Only a twin of the same size, pins and routing obstructions is taken, so that no wire has to
# move. The implant layers differ by design and are left out of the comparison.
proc shapes {boxes} {
    set found {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
        lappend found [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lsort $found
}

proc outline {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[shapes [$mpin getGeometry]]
        }
        lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
    }
    list [$master getWidth] [$master getHeight] [[$master getSite] getName] [lsort -index 0 $pins] \
        [shapes [$master getObstructions]]
}

proc find_twins {from to} {
    set twins {}
    set differ {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set name [$master getName]
            if {![regsub "_$from\$" $name "_$to" twin_name]} continue
            set twin [[ord::get_db] findMaster $twin_name]
            if {$twin eq "NULL" || ![llength [get_lib_cells -quiet */$name]]
                || ![llength [get_lib_cells -quiet */$twin_name]]} continue
            if {[outline $master] ne [outline $twin]} {
                lappend differ $name
                continue
            }
            dict set twins $name [lindex [get_lib_cells */$twin_name] 0]
        }
    }
    puts "12_vt: [dict size $twins] $from masters have a $to twin of the same outline, [llength $differ] differ"
    if {[llength $differ]} {
        puts "12_vt: left as they are: [join $differ {, }]"
    }
    if {![dict size $twins]} {
        error "no $from master has a $to twin of the same outline"
    }
    return $twins
}

# Count the setup ends of a scene under the margin, and sum how far they fall under it in ps
proc setup_deficit {scene} {
    if {[worst_slack -max -scene $scene] >= $::env(VT_SETUP_MARGIN)} { return {0 0.0} }
    set ends [find_timing_paths -path_delay max -scenes $scene -slack_max $::env(VT_SETUP_MARGIN) \
        -group_path_count 100000 -endpoint_path_count 1]
    set deficit 0.0
    foreach end $ends {
        set deficit [expr {$deficit + $::env(VT_SETUP_MARGIN) - [get_property $end slack]}]
    }
    list [llength $ends] $deficit
}

# Check a scene for setup ends that fell under the margin, or further under it than from the ECO
proc setup_kept {scene} {
    lassign [setup_deficit $scene] count deficit
    lassign [dict get $::entry_deficit $scene] entry_count entry_deficit
    expr {[worst_slack -max -scene $scene] >= min($::env(VT_SETUP_MARGIN), [dict get $::entry_setup $scene])
        && $count <= $entry_count && $deficit <= $entry_deficit + 0.01}
}

# Count the pins over their slew or load limit
# A slower twin drives with less strength, so its loads can exceed the slew limit.
proc broken_limits {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Check setup and hold in every scene, and the slew and load limits
proc timing_met {hold_limit} {
    foreach scene $::scenes {
        if {![setup_kept $scene] || [worst_slack -min -scene $scene] < $hold_limit} {
            return 0
        }
    }
    expr {[broken_limits] <= $::entry_limits}
}

# List the cells that may change, those with the most setup slack first
# A cell with a pin on a clock net is left alone, since its delay moves the skew. The pin property
# is_clock is false on the tree's buffers, so a pin counts as clocked where clocks reach it.
# Cells on nets held constant by case analysis (the scan enable tree) are left alone too, because
# the timer checks no slew there, while sign-off does.
proc candidates {twins} {
    set skipped [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)]
    set found {}
    set clock_cells 0
    set constant_cells 0
    set untouched 0
    foreach cell [get_cells *] {
        if {![dict exists $twins [get_property $cell ref_name]] || [get_property $cell ref_name] in $skipped} continue
        if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
            incr untouched
            continue
        }
        if {[get_property $cell is_clock_gate] || [get_property $cell is_sequential]} {
            incr clock_cells
            continue
        }
        set slack 1e30
        set on_clock 0
        set constant 0
        foreach pin [get_pins -of_objects $cell] {
            if {[llength [get_property $pin clocks]]} {
                set on_clock 1
                break
            }
            if {[sta::pin_sim_logic_value $pin] in {0 1}} { set constant 1 }
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
        }
        if {$on_clock} {
            incr clock_cells
            continue
        }
        if {$constant} {
            incr constant_cells
            continue
        }
        if {$slack >= $::env(VT_SETUP_MARGIN)} {
            lappend found [list $slack $cell]
        }
    }
    puts "12_vt: [llength $found] cells with setup slack to spare, $clock_cells on clock nets or sequential,\
        $constant_cells on constant nets and $untouched dont_touch left out"
    lmap entry [lsort -real -decreasing -index 0 $found] { lindex $entry 1 }
}

# Swap a group of cells, and take the swap back if timing misses; halve a group that misses
proc swap_group {cells twins hold_limit} {
    set before {}
    foreach cell $cells {
        lappend before [get_property $cell liberty_cell]
        replace_cell $cell [dict get $twins [get_property $cell ref_name]]
    }
    incr ::checks
    if {[timing_met $hold_limit]} {
        return [llength $cells]
    }
    foreach cell $cells library_cell $before {
        replace_cell $cell $library_cell
    }
    if {[llength $cells] == 1} {
        return 0
    }
    set half [expr {[llength $cells] / 2}]
    set kept [swap_group [lrange $cells 0 $half-1] $twins $hold_limit]
    incr kept [swap_group [lrange $cells $half end] $twins $hold_limit]
}

# Take the ECO's setup and hold as the floor
# The ends that the ECO left under the setup margin may not get worse, and no other end may fall
# under it. Hold may not fall under the ECO's margin, or under what the ECO left if that is lower.
set entry_limits [broken_limits]
set entry_setup {}
set entry_deficit {}
set hold_limit $::env(ECO_HOLD_MARGIN)
foreach scene $::scenes {
    dict set entry_setup $scene [worst_slack -max -scene $scene]
    dict set entry_deficit $scene [setup_deficit $scene]
    set hold_limit [expr {min($hold_limit, [worst_slack -min -scene $scene])}]
    lassign [dict get $entry_deficit $scene] count deficit
    if {$count} {
        puts [format "12_vt: 11_eco has %d setup ends under the %s ps margin in %s, %.2f ps in all, worst %.2f ps" \
            $count $::env(VT_SETUP_MARGIN) $scene $deficit [dict get $entry_setup $scene]]
    }
}

# Read the worst setup slack through a cell
proc cell_slack {cell} {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    }
    return $slack
}

# Swap each Vt step in groups, the cells with the most slack first
# Slack is read again before each group, since earlier swaps eat into it. Groups shrink as the
# slack nears the margin, where more of them miss and are halved.
foreach step $::env(VT_SWAPS) {
    lassign [split $step :] from to
    set twins [find_twins $from $to]
    set cells [candidates $twins]
    set ::checks 0
    set swapped 0
    set first 0
    while {$first < [llength $cells]} {
        set spare [expr {[cell_slack [lindex $cells $first]] - $::env(VT_SETUP_MARGIN)}]
        set group [expr {$spare >= 64 ? 256 : $spare >= 32 ? 64 : $spare >= 16 ? 16 : 4}]
        set open {}
        foreach cell [lrange $cells $first [expr {$first + $group - 1}]] {
            if {[cell_slack $cell] >= $::env(VT_SETUP_MARGIN)} { lappend open $cell }
        }
        if {[llength $open]} {
            incr swapped [swap_group $open $twins $hold_limit]
        }
        incr first $group
        if {$group > 4 || $first % 256 == 0} {
            puts [format "12_vt: %s to %s, %d of %d cells tried, %d swapped, %d checks, %d s" $from $to \
                [expr {min($first, [llength $cells])}] [llength $cells] $swapped $::checks [expr {[clock seconds] - $::start}]]
        }
    }
    lappend recovery_lines "$swapped of [llength $cells] cells swapped from $from to $to, $::checks timing checks"
    puts "12_vt: [lindex $recovery_lines end]"
}

# Read the parasitics again, so that the figures and checks below come from a full timing update
# and not from the incremental ones after each group
read_wires $::env(LAYOUT_DIR)/11_eco.spef
report_recovery after
lappend recovery_lines "swaps took [expr {[clock seconds] - $start}] s"
puts "12_vt: [lindex $recovery_lines end]"
set file [open $::env(LAYOUT_DIR)/reports/12_vt_recovery.txt w]
puts $file "# Vt recovery of 11_eco, written by flow/vt_recover.tcl\n[join $recovery_lines \n]"
close $file

# Fail on a setup end that the swaps took under the margin, or on hold under the ECO's margin
report_scenes 12_vt
set misses {}
foreach scene $::scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    if {![setup_kept $scene]} {
        lappend misses [format "setup %.2f ps in %s, ends under the %s ps margin and their sum %s against %s from 11_eco" \
            $setup $scene $::env(VT_SETUP_MARGIN) [setup_deficit $scene] [dict get $entry_deficit $scene]]
    }
    if {$hold < $hold_limit} {
        lappend misses [format "hold %.2f ps in %s, under %.2f ps" $hold $scene $hold_limit]
    }
}
if {[broken_limits] > $entry_limits} {
    lappend misses "[broken_limits] pins over their slew or load limit against $entry_limits from 11_eco"
}
if {[llength $misses]} {
    error "12_vt misses its margins: [join $misses {; }]"
}
puts "12_vt: no setup end newly under $::env(VT_SETUP_MARGIN) ps, hold at least [format %.2f $hold_limit] ps in every scene\
    and no new pin over its slew or load limit"
check_constraints [unloaded_inputs]

# Check placement and supplies, and save
check_placement -verbose
check_columns
check_supplies
save_stage 12_vt
