# Shift mode timing of clid

source flow/stage.tcl
set stage $::env(SHIFT_REPORT_STAGE)
load_stage $stage
read_wires $::env(LAYOUT_DIR)/$stage.spef
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Walk the scan enable tree from the port, collecting its buffers and the SE pins with their depth
set tree_buffers {}
set loads {}
set frontier [list [list $scan_enable 0]]
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                lappend tree_buffers $inst
                lappend next [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            } elseif {[[$iterm getMTerm] getName] eq "SE"} {
                lappend loads [list "[$inst getName]/SE" $depth]
            } else {
                error "scan enable reaches [$inst getName]/[[$iterm getMTerm] getName] ($master), not an SE pin"
            }
        }
    }
    set frontier $next
}
set depths [lsort -integer -unique [lmap entry $loads { lindex $entry 1 }]]
set levels [expr {[llength $depths] > 1 ? "[lindex $depths 0] to [lindex $depths end]" : [lindex $depths 0]}]
puts [format "scan enable: %d SE pins through %d buffers, %s buffer levels" [llength $loads] [llength $tree_buffers] $levels]

# Count the hold buffers that repair put into the tree
set padded {}
foreach inst $tree_buffers {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend padded [$inst getName] }
}
puts "scan enable: [llength $padded] hold buffers in the tree"

# Split the ends of each shift scene into shift, capture and scan enable paths
# Shift paths end at an SI pin or a scan output, and scan enable paths start at the port.
set si_pins [get_pins -of_objects [get_cells *] -filter "name == SI"]
set scan_outputs [get_ports scan_out*]
set se_pins [get_pins [lmap entry $loads { lindex $entry 0 }]]
set capture_ends {}
foreach pin [sta::endpoints] {
    if {![regexp {(/(SI|SE)|^scan_out\[[0-9]+\])$} [get_full_name $pin]]} { lappend capture_ends $pin }
}
proc worst_of {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}
set failures {}
set report $::env(LAYOUT_DIR)/reports/${stage}_shift.txt
set file [open $report w]
puts $file [format "%-10s %-5s %-12s %9s  %-44s %s" scene check class "slack ps" start end]
foreach scene {shift_slow shift_fast} {
    foreach side {max min} {
        set classes [list \
            shift [worst_of [concat \
                [find_timing_paths -path_delay $side -scenes $scene -to $si_pins -group_path_count 1] \
                [find_timing_paths -path_delay $side -scenes $scene -to $scan_outputs -group_path_count 1]]] \
            capture [worst_of [find_timing_paths -path_delay $side -scenes $scene -to $capture_ends -group_path_count 1]] \
            scan_en [worst_of [find_timing_paths -path_delay $side -scenes $scene \
                -from [get_ports $::env(SCAN_ENABLE_PORT)] -to $se_pins -group_path_count 1]]]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        foreach {class worst} $classes {
            if {$worst eq ""} {
                set line [format "%-10s %-5s %-12s %9s" $scene $check $class untimed]
                lappend failures "$scene has no timed $class path for $check"
            } else {
                set line [format "%-10s %-5s %-12s %9.1f  %-44s %s" $scene $check $class [get_property $worst slack] \
                    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
            }
            puts $line
            puts $file $line
        }
    }
}

# Report the delay from the scan enable port to the SE pins in each scene, and their slew
# Pin properties take the worst of every scene, so the slew is the slow corner's.
foreach scene {shift_slow shift_fast} {
    set delays {}
    foreach side {min max} {
        foreach found [find_timing_paths -path_delay $side -scenes $scene -from [get_ports $::env(SCAN_ENABLE_PORT)] \
                -to $se_pins -group_path_count [llength $se_pins] -endpoint_path_count 1] {
            set points [get_property $found points]
            lappend delays [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        }
    }
    set delays [lsort -real $delays]
    if {![llength $delays]} {
        set line [format "%-10s scan_en from the port to the SE pins untimed" $scene]
    } else {
        set line [format "%-10s scan_en from the port to the SE pins %.1f to %.1f ps" $scene [lindex $delays 0] [lindex $delays end]]
    }
    puts $line
    puts $file $line
}
set worst_slew 0.0
foreach pin $se_pins {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts $file [format "scan_en tree: %d SE pins, %d buffers, %s levels, %d hold buffers, slew up to %.1f ps" \
    [llength $loads] [llength $tree_buffers] $levels [llength $padded] $worst_slew]
close $file
puts "wrote $report"

# Fail on untimed classes and on a tree that repair padded for hold
if {[llength $padded]} {
    lappend failures "hold repair put [llength $padded] buffers into the scan enable tree, first [lindex $padded 0]"
}
if {[llength $failures]} {
    error "shift report of $stage:\n[join $failures \n]"
}
puts "shift report of $stage: every class timed, no hold buffer in the scan enable tree"
