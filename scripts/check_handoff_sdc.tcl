# Constraints of the hand-off read back

source [file join [file dirname [info script]] check_handoff_load.tcl]

set sdc [handoff_setting HANDOFF_VIEW]
set check "sdc [file tail $sdc]"
set design_ports [handoff_design_ports $check]

# Refuse a file that sources another or calls the sign-off arrival procedures
set file [open [handoff_input $check $sdc]]
set text [read $file]
close $file
set leaning [lsearch -all -inline -regexp [split $text \n] \
    {^\s*source\s|^[^#]*(/opt/signoff|mean_clock_arrival|at_mean_arrival|clock_arrival::)}]
if {[llength $leaning]} {
    puts [join [lrange $leaning 0 4] \n]
    handoff_fail $check "$sdc does not read alone: [llength $leaning] of its lines source a file or call the sign-off procedures"
}

# Read it alone on the netlist, failing on any warning
handoff_read_liberty $check ss 1
handoff_link $check [handoff_setting HANDOFF_NETLIST] clid
set messages [handoff_capture $check [list read_sdc $sdc]]
set warnings [lsearch -all -inline -regexp [split $messages \n] {Warning|Error|not found}]
if {[llength $warnings]} {
    puts [join [lrange $warnings 0 9] \n]
    handoff_fail $check "reading $sdc gave [llength $warnings] warnings"
}
foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    puts "$check: clock [get_full_name $clock] of [get_property $clock period] ps on $source"
}

# Require a clean check_setup
set report [handoff_capture $check { check_setup -verbose }]
set failures [regexp -all -inline -line {^\S.*$} $report]

# Read the spare flip-flops from the spares plan
set plan [handoff_input $check [handoff_setting HANDOFF_SPARES_PLAN]]
if {[catch { set file [open $plan]; set contents [read $file]; close $file } message]} {
    handoff_fail $check "cannot read the spares plan $plan: $message"
}
set rows [split [string trim $contents] \n]
set column [lsearch -exact [split [lindex $rows 0] \t] instance]
if {$column < 0} {
    handoff_fail $check "the spares plan $plan has no instance column"
}
set planned {}
foreach row [lrange $rows 1 end] {
    dict set planned [lindex [split $row \t] $column] 1
}
set spares {}
foreach cell [all_registers -cells -edge_triggered] {
    set name [get_full_name $cell]
    if {[dict exists $planned $name]} { dict set spares $name 1 }
}
if {![dict size $spares]} {
    handoff_fail $check "the spares plan $plan lists no flip-flop of the netlist"
}
puts "$check: the spares plan $plan lists [dict size $spares] flip-flops"

# Excuse the tied clock pins of the planned spare flip-flops only
# Match them by instance rather than master, because the reset synchronizer's two flip-flops share the spares' master.
set listed ""
set excused {}
set loose {}
foreach line [split $report \n] {
    if {[regexp {^\S} $line]} { set listed [regexp {unclocked register} $line] }
    if {$listed && [regexp {^\s+(\S+)$} $line -> name]} {
        set value [sta::pin_sim_logic_value [get_pins $name]]
        if {$value ni {0 1}} {
            lappend loose $name
        } elseif {[dict exists $spares [regsub {/[^/]+$} $name {}]]} {
            lappend excused $name
        } else {
            lappend failures "register clock pin $name is held at $value and is no spare flip-flop of the plan"
        }
    }
}
if {![llength $loose]} {
    set failures [lsearch -all -inline -not -regexp $failures {unclocked register}]
}
if {[llength $excused]} {
    puts "$check: [llength $excused] clock pins of spare flip-flops tied to a constant, such as [lindex $excused 0], excused"
}
foreach line [lrange [split [string trim $report] \n] 0 9] {
    puts "$check: $line"
}
puts "$check: check_setup [expr {[llength $failures] ? "reports [llength $failures] problems" : "clean"}]"

# Require each port to be a clock, held by case analysis or given a delay
set constrained {}
set commands [string map [list "\\\n" ""] $text]
foreach {line command ports} [regexp -all -inline -line \
    {^(create_clock|set_case_analysis|set_input_delay|set_output_delay)\M.*\[get_ports \{([^\}]*)\}\]\s*$} $commands] {
    foreach name $ports {
        dict lappend constrained $name $command
    }
}
set counts {}
dict for {name direction} $design_ports {
    set found [expr {[dict exists $constrained $name] ? [dict get $constrained $name] : {}}]
    set wanted [expr {$direction eq "output" ? {set_output_delay} : {create_clock set_case_analysis set_input_delay}}]
    set matched [lsort -unique [lmap command $found { if {$command ni $wanted} continue; set command }]]
    if {![llength $matched]} {
        lappend failures "$direction $name has no [join $wanted { or }]"
    }
    foreach command $matched { dict incr counts $command }
}
dict for {name commands} $constrained {
    if {![dict exists $design_ports $name]} { lappend failures "$name is no port of the design" }
}
puts "$check: [join [lmap {command count} $counts { list $count $command }] {, }] over [dict size $design_ports] ports"

handoff_fail_on $check $failures "problems with $sdc on the netlist"
puts "$check: PASS $sdc reads alone, check_setup is clean and every port is constrained"
