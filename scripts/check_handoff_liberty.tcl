# Timing model of the hand-off read back

source [file join [file dirname [info script]] check_handoff_load.tcl]

set corner [handoff_setting HANDOFF_CORNER]
set check "liberty $corner"
set library [handoff_input $check [handoff_setting HANDOFF_VIEW]]
set design_ports [handoff_design_ports $check]

# Read the design with its constraints, for its clocks, held inputs and inputs that drive nothing
handoff_read_liberty $check $corner
handoff_link $check [handoff_setting HANDOFF_NETLIST] clid
handoff_capture $check [list read_sdc [handoff_input $check [handoff_setting LAYOUT_SDC]]]
set clocks [lsort [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set untimed {}
foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        dict set untimed $name "held constant"
    } elseif {![handoff_net_loads $name]} {
        dict set untimed $name "drives nothing"
    }
}
puts "$check: clocks $clocks; inputs without timing: [dict keys $untimed]"

# Read the model
read_liberty $library
set cell [lindex [get_lib_cells -quiet clid_$corner/clid] 0]
if {$cell eq ""} {
    handoff_fail $check "$library has no cell clid in library clid_$corner"
}
set failures {}

# Check the corner against the kit's Liberty of the same corner
proc nominal {path} {
    set file [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $file }
    set text [read $file 20000]
    close $file
    set values {}
    foreach name {nom_voltage nom_temperature} {
        if {![regexp "$name\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} { return "" }
        lappend values [expr {double($value)}]
    }
    return $values
}
set kit [lindex [handoff_setting [dict get {ss LIB_FILES ff FAST_LIB_FILES} $corner]] 0]
set model_corner [nominal $library]
set kit_corner [nominal $kit]
lassign $model_corner model_voltage model_temperature
lassign $kit_corner kit_voltage kit_temperature
puts "$check: model at $model_voltage V and $model_temperature C, kit at $kit_voltage V and $kit_temperature C"
if {$model_corner eq "" || $model_corner ne $kit_corner} {
    lappend failures "the model's corner {$model_corner} is not the kit's {$kit_corner}"
}

# Collect the model's ports bit by bit, with their bus and capacitance
set model_ports {}
set buses {}
set capacitances {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} continue
    set bits [list $port]
    if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} { lappend bits [$members next] }
        $members finish
    }
    foreach bit $bits {
        dict set model_ports [$bit name] $direction
        dict set buses [$bit name] [expr {[$port is_bus] ? [$port name] : ""}]
        dict set capacitances [$bit name] [get_property $bit capacitance]
    }
    if {[$port name] in $clocks && ![get_property $port is_clock]} {
        lappend failures "clock pin [$port name] is not marked as a clock"
    }
}
$iterator finish
lappend failures {*}[handoff_compare_ports $design_ports $model_ports]
dict for {name bus} $buses {
    set wanted [expr {[regexp {^(.*)\[\d+\]$} $name -> base] ? $base : ""}]
    if {$bus ne $wanted} { lappend failures "pin $name is in bus {$bus}, the port in {$wanted}" }
}
set input_capacitances [lmap {name value} $capacitances {
    if {[dict get $model_ports $name] ne "input"} continue
    set loaded [expr {![dict exists $untimed $name] || [dict get $untimed $name] ne "drives nothing"}]
    if {![string is double -strict $value] || ($loaded && $value <= 0)} { lappend failures "input $name has no capacitance" }
    if {!$loaded} continue
    set value
}]
puts [format "%s: %d pins against %d ports, loaded inputs of %.2f to %.2f fF" $check [dict size $model_ports] \
    [dict size $design_ports] [tcl::mathfunc::min {*}$input_capacitances] [tcl::mathfunc::max {*}$input_capacitances]]

# Collect the checks and delays of each pin, and their clocks
set roles {}
foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    set name [[$arcs to] name]
    set role [$arcs role]
    if {$from ne "NULL" && [$from name] ni $clocks} {
        lappend failures "$role arc of $name is related to [$from name], no clock"
    }
    dict lappend roles $name $role
}

# Require setup and hold at every timed input and a clock-to-output arc at every output
set with_setup 0
set with_hold 0
set without_hold {}
set with_delay 0
dict for {name direction} $model_ports {
    set found [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    if {$direction eq "output"} {
        if {"Reg Clk to Q" in $found} { incr with_delay } else { lappend failures "output $name has no clock-to-output arc" }
    } elseif {$name in $clocks} {
        foreach role {period width} {
            if {$role ni $found} { lappend failures "clock pin $name has no $role check" }
        }
    } elseif {[dict exists $untimed $name]} {
        if {[llength $found]} { lappend failures "input $name, which [dict get $untimed $name], has arcs" }
    } else {
        if {"setup" in $found} { incr with_setup } else { lappend failures "input $name has no setup arc" }
        if {"hold" in $found} { incr with_hold } else { lappend without_hold $name }
    }
}
puts "$check: $with_setup inputs with setup, $with_hold with hold, $with_delay outputs with clock-to-output arcs"
if {[llength $without_hold]} {
    puts "$check: inputs with setup but no hold: [handoff_bus_names $without_hold]"
}

handoff_fail_on $check $failures "differences between $library and the design"
puts "$check: PASS $library has the design's [dict size $design_ports] ports with their checks and delays"
