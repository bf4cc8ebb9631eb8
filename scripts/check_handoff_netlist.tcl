# Netlist of the hand-off read back

source [file join [file dirname [info script]] check_handoff_load.tcl]

set netlist [handoff_setting HANDOFF_VIEW]
set check "netlist [file tail $netlist]"
set physical [handoff_setting HANDOFF_PHYSICAL_CELLS]
set design_ports [handoff_design_ports $check]

# Read the design's cell counts
set file [open [handoff_input $check [handoff_setting HANDOFF_DESIGN]]]
while {[gets $file line] >= 0} {
    if {[lindex [split $line \t] 0] eq "cells"} { lassign [lrange [split $line \t] 1 2] design_cells design_physical }
}
close $file
if {![info exists design_cells]} {
    handoff_fail $check "the design facts hold no cell count"
}

# Link the netlist against the kit's and the macros' Liberty
# With physical cells allowed, only the taps and fill may lack a Liberty view.
set whole [expr {[handoff_setting HANDOFF_WHOLE] eq "1"}]
handoff_read_liberty $check ss
handoff_link $check [handoff_input $check $netlist] clid [expr {$whole ? $physical : {}}]

# Compare the ports and count the cells, the macros and the physical-only cells
set failures [handoff_compare_ports $design_ports [handoff_netlist_ports]]
set cells [llength [get_cells *]]
set counts {}
foreach {kind masters} [list macro [handoff_setting MACRO_MASTERS] physical $physical] {
    dict set counts $kind 0
    foreach master $masters {
        dict incr counts $kind [llength [get_cells -quiet -filter "ref_name == $master" *]]
    }
}
set wanted [expr {$whole ? $design_cells : $design_cells - $design_physical}]
set wanted_physical [expr {$whole ? $design_physical : 0}]
puts "$check: [llength [get_ports *]] ports against [dict size $design_ports], $cells cells against $wanted,\
    [dict get $counts macro] macros, [dict get $counts physical] physical-only cells against $wanted_physical"
if {$cells != $wanted} {
    lappend failures "$cells cells, the design $wanted"
}
if {[dict get $counts physical] != $wanted_physical} {
    lappend failures "[dict get $counts physical] physical-only cells, the design $wanted_physical"
}

handoff_fail_on $check $failures "differences between $netlist and the design"
puts "$check: PASS $netlist links with the design's [dict size $design_ports] ports and $cells cells"
