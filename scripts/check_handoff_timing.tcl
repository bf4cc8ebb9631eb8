# Timing model of the hand-off against flat timing

source [file join [file dirname [info script]] check_handoff_load.tcl]

set corner [handoff_setting HANDOFF_CORNER]
set side [handoff_setting HANDOFF_SIDE]
set check "timing $corner $side"
set model_sdc [handoff_input $check [handoff_setting HANDOFF_MODEL_SDC]]
set flat_table [handoff_setting HANDOFF_FLAT]

# Limits of the model against flat timing, in ps
# The model may be pessimistic, since it pairs the clock arrival of one port register with the
# path of another, but by no more than the 30 ps that sign-off allows a port register off the
# mean arrival. It may be optimistic only by the rounding of two timers.
set pessimism_limit 30.0
set optimism_limit 1.0

# Collect each port's times in ps, edge by edge
# Inputs get the latest and earliest arrival that their setup and hold checks allow, which is
# their own arrival moved by their slack, and outputs the latest and earliest arrival.
proc port_times {left_out} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set times {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[dict exists $left_out $name]} continue
        set direction [get_property $port direction]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach edge {rise fall} {
            foreach side {max min} {
                set arrival {}
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[regexp {^\S+ \S+ unclocked } [$path tag]]} continue
                    set time [$path arrival]
                    if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
                        set arrival $time
                    }
                }
                $paths finish
                if {$arrival eq ""} continue
                set arrival [expr {$arrival * 1e12}]
                if {$direction eq "input"} {
                    set slack [get_property $port slack_${side}_$edge]
                    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
                    set kind [expr {$side eq "max" ? "setup" : "hold"}]
                    set time [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
                } else {
                    set kind [expr {$side eq "max" ? "latest" : "earliest"}]
                    set time $arrival
                }
                dict set times [list $name $kind $edge] $time
            }
        }
    }
    return $times
}

# Fail on nets with loads that the parasitics leave out
proc check_annotation {check} {
    set report [handoff_capture $check { report_parasitic_annotation -report_unannotated }]
    if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
        handoff_fail $check "cannot read report_parasitic_annotation"
    }
    set loaded {}
    foreach line [lrange [split $report \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        if {[handoff_net_loads $name]} {
            lappend loaded $name
        }
    }
    puts "$check: $listed drivers without parasitics, [llength $loaded] of them with loads"
    if {[llength $loaded]} {
        handoff_fail $check "the parasitics leave out the loaded nets of [lrange $loaded 0 9]"
    }
}

if {$side eq "flat"} {

    # Time the routed netlist with its parasitics
    handoff_read_liberty $check $corner
    handoff_link $check [handoff_setting HANDOFF_NETLIST] clid
    read_sdc $model_sdc
    read_spef [handoff_input $check [handoff_setting HANDOFF_SPEF]]
    check_annotation $check
    puts [format "%s: worst slack with ideal inputs, setup %.2f ps, hold %.2f ps" $check \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

    # Leave out the clock ports, the ports that a path exception names, which no model can
    # hold, and the inputs that are held constant or drive nothing
    set left_out {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] { dict set left_out [get_full_name $port] "clock" }
    }
    set file [open $model_sdc]
    set text [read $file]
    close $file
    foreach {match ports} [regexp -all -inline -line \
        {^set_(?:max_delay|min_delay|false_path|multicycle_path)\M.*?-(?:from|to|through) \[get_ports \{([^\}]*)\}\]} \
        [string map [list "\\\n" ""] $text]] {
        foreach name $ports { dict set left_out $name "path exception" }
    }
    foreach port [get_ports -filter "direction == input" *] {
        set name [get_full_name $port]
        if {[dict exists $left_out $name]} continue
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
            dict set left_out $name "held constant"
        } elseif {![handoff_net_loads $name]} {
            dict set left_out $name "drives nothing"
        }
    }
    dict for {name reason} $left_out {
        puts "$check: $name left out, $reason"
    }

    # Write the port times for the model to be compared with
    set times [port_times $left_out]
    set file [open $flat_table w]
    puts $file "port\tkind\tedge\tps"
    dict for {name reason} $left_out {
        puts $file "$name\tleft_out\t$reason\t0"
    }
    dict for {key time} $times {
        puts $file [format "%s\t%.3f" [join $key \t] $time]
    }
    close $file
    puts "$check: [dict size $times] port times written to $flat_table"

    # List the ports with paths to or from a macro, whose typical Liberty stands for every corner
    set macro_pins {}
    foreach master [handoff_setting MACRO_MASTERS] {
        foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
            lappend macro_pins {*}[get_pins -of_objects $cell]
        }
    }
    if {![llength $macro_pins]} {
        handoff_fail $check "the netlist holds none of the macros [handoff_setting MACRO_MASTERS]"
    }
    set inputs [get_pins -quiet -filter "direction == input" $macro_pins]
    set outputs [get_pins -quiet -filter "direction == output" $macro_pins]
    set through {}
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
        set name [get_full_name $pin]
        if {[llength [get_ports -quiet $name]] && ![dict exists $left_out $name]} { lappend through $name }
    }
    set through [lsort -unique $through]
    puts "$check: [llength $through] data ports have paths to or from the [llength $macro_pins] macro pins"
    if {[llength $through]} {
        puts "  their figures rest on the macros' typical Liberty: [handoff_bus_names $through]"
    }
    puts "$check: PASS flat timing written"
    exit 0
}

# Read the model under a netlist of its own, each port on a port of the same name
handoff_read_liberty $check $corner
set library [handoff_input $check [handoff_setting HANDOFF_VIEW]]
read_liberty $library
set cell [lindex [get_lib_cells -quiet clid_$corner/clid] 0]
if {$cell eq ""} {
    handoff_fail $check "$library has no cell clid in library clid_$corner"
}
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} continue
    set range [expr {[regexp {(\[\d+:\d+\])$} [$port bus_name] -> bits] ? "$bits " : ""}]
    lappend names [$port name]
    lappend declarations "  $direction $range[$port name];"
    lappend connections "    .[$port name]([$port name])"
}
$ports finish
set netlist [handoff_setting HANDOFF_WRAPPER]
set file [open $netlist w]
puts $file "module clid_model ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  clid block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
handoff_link $check $netlist clid_model

# Read the model's constraints, with the port budgets as plain delays from the clock
# Only times that the budgets leave unchanged are compared, so the reference pins inside the
# block can go. The derates stay, since the model's arcs hold none, but those on the macros
# have no cells to apply to.
set file [open $model_sdc]
set command ""
set skipped 0
foreach line [split [read $file] \n] {
    append command $line \n
    if {![info complete $command]} continue
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string match #* $text]} continue
    if {[string match current_design* $text] || [regexp {^set_timing_derate.*get_lib_cells} $text]} {
        incr skipped
        continue
    }
    regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $text {} text
    if {[catch { uplevel #0 $text } message]} {
        handoff_fail $check "the model cannot take [string range $text 0 80]: $message"
    }
}
close $file
puts "$check: read $model_sdc, $skipped commands on the block's inside left out"

# Read the flat times and the ports left out of them
set file [open [handoff_input $check $flat_table]]
gets $file
set flat {}
set left_out {}
while {[gets $file line] >= 0} {
    lassign [split $line \t] name kind edge time
    if {$kind eq "left_out"} {
        dict set left_out $name $edge
    } else {
        dict set flat [list $name $kind $edge] $time
    }
}
close $file

# Compare every port time with the flat one, as pessimism of the model
set times [port_times $left_out]
set missing {}
set worst {}
set most_pessimistic 0.0
set most_optimistic 0.0
dict for {key time} $flat {
    if {![dict exists $times $key]} {
        lappend missing $key
        continue
    }
    set kind [lindex $key 1]
    set difference [expr {[dict get $times $key] - $time}]
    set pessimism [expr {$kind in {setup earliest} ? -$difference : $difference}]
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 1])} {
        dict set worst $kind [list $key $difference]
    }
    set most_pessimistic [expr {max($most_pessimistic, $pessimism)}]
    set most_optimistic [expr {max($most_optimistic, -$pessimism)}]
}
set extra [lmap key [dict keys $times] { if {[dict exists $flat $key]} continue; set key }]
foreach kind {setup hold latest earliest} {
    if {![dict exists $worst $kind]} {
        lappend missing "no $kind times"
        continue
    }
    lassign [dict get $worst $kind] key difference
    puts [format "%s: %-8s largest difference %+7.2f ps (model minus flat) at %s %s" \
        $check $kind $difference [lindex $key 0] [lindex $key 2]]
}
puts [format "%s: %d port times compared, %d ports left out, model up to %.2f ps pessimistic and %.2f ps optimistic" \
    $check [dict size $flat] [dict size $left_out] $most_pessimistic $most_optimistic]
if {[llength $missing]} {
    handoff_fail $check "the model lacks [llength $missing] port times of the flat timing, as [lrange $missing 0 4]"
}
if {[llength $extra]} {
    handoff_fail $check "the model times [llength $extra] port edges that flat timing does not, as [lrange $extra 0 4]"
}
if {$most_optimistic > $optimism_limit} {
    handoff_fail $check [format "the model is %.2f ps optimistic, over %.1f ps" $most_optimistic $optimism_limit]
}
if {$most_pessimistic > $pessimism_limit} {
    handoff_fail $check [format "the model is %.2f ps pessimistic, over %.1f ps" $most_pessimistic $pessimism_limit]
}
puts [format "%s: PASS the model follows flat timing within %.2f ps" $check [expr {max($most_pessimistic, $most_optimistic)}]]
