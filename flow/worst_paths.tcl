# Worst paths of clid

source flow/stage.tcl
set stage $::env(WORST_PATHS_STAGE)
load_stage $stage
set spef [expr {[info exists ::env(WORST_PATHS_SPEF)] && $::env(WORST_PATHS_SPEF) ne "" ? $::env(WORST_PATHS_SPEF) : "$::env(LAYOUT_DIR)/$stage.spef"}]
read_wires $spef
puts "worst paths of $stage on $spef"
set block [ord::get_db_block]

# Split a path into the start's clock-to-output, logic and wire delay
proc path_parts {path scene} {
    set points [get_property $path points]
    set start [get_property [lindex $points 0] pin]
    set start_arrival [get_property [lindex $points 0] arrival]
    set logic 0.0
    set wire 0.0
    set depth 0
    set previous $start_arrival
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output"} {
            set logic [expr {$logic + $arrival - $previous}]
            incr depth
        } else {
            set wire [expr {$wire + $arrival - $previous}]
        }
        set previous $arrival
    }

    # Take the start's clock-to-output from its clock pin, where it has one
    set launch ""
    set clock_to_output 0.0
    set macro 0
    set source [get_property $path startpoint]
    if {![get_property $source is_port]} {
        set inst [$::block findInst [get_full_name [get_property $source instance]]]
        set macro [[$inst getMaster] isBlock]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $::env(MEMORY_CLOCK_PINS) || [[$iterm getMTerm] getName] eq "CLK"} {
                set launch [clock_arrival "[$inst getName]/[[$iterm getMTerm] getName]" $scene]
                set clock_to_output [expr {$start_arrival - $launch}]
                break
            }
        }
    }
    set capture_pin [get_property $path endpoint_clock_pin]
    set capture [expr {$capture_pin eq "" ? "" : [clock_arrival [get_full_name $capture_pin] $scene]}]
    set skew [expr {$launch eq "" || $capture eq "" ? "" : [format %.1f [expr {$capture - $launch}]]}]
    dict create depth $depth logic $logic wire $wire clock_to_output $clock_to_output skew $skew macro $macro
}

# Name what limits a path: the largest of the start's clock-to-output, logic and wire
proc limit {parts side} {
    set shares [list [dict get $parts clock_to_output] [expr {[dict get $parts macro] ? "macro clock-to-output" : "clock-to-output"}] \
        [dict get $parts logic] logic [dict get $parts wire] wire]
    set best [lindex [lsort -real -decreasing -stride 2 -index 0 $shares] 1]
    if {$side eq "min" && [dict get $parts skew] ne "" && [dict get $parts skew] > 0} {
        return "clock skew against $best"
    }
    return $best
}

# Report the paths of a scene and side
proc report_worst {scene side count} {
    set found [find_timing_paths -path_delay $side -scenes $scene -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    set found [lrange [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $found] 0 [expr {$count - 1}]]
    if {![llength $found]} {
        error "$scene has no $side paths"
    }
    foreach path $found {
        set parts [path_parts $path $scene]
        puts [format "%-10s %-5s %7.1f  %-44s %-44s %3d %7.1f %7.1f %7.1f %7s  %s" $scene \
            [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            [dict get $parts depth] [dict get $parts clock_to_output] [dict get $parts logic] [dict get $parts wire] \
            [dict get $parts skew] [limit $parts $side]]
    }
}

puts [format "%-10s %-5s %7s  %-44s %-44s %3s %7s %7s %7s %7s  %s" scene check slack start end \
    depth clk-out logic wire skew limit]
report_worst func_slow max 5
report_worst func_fast min 1
report_worst shift_fast min 1
