# Ports and outline of the routed clid, for the hand-off checks

source [file join [file dirname [info script]] check_handoff_load.tcl]

set check design
set def [handoff_input $check [handoff_setting HANDOFF_DEF]]
set out [handoff_setting HANDOFF_DESIGN]

# Read the routed layout
read_lef [handoff_input $check [handoff_setting TECH_LEF]]
foreach lef [concat [handoff_setting SC_LEF] [handoff_setting ADDITIONAL_LEFS]] {
    read_lef [handoff_input $check $lef]
}
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]
set file [open $out w]
puts $file "# design facts of $def, in database units"
puts $file "units\t[$block getDefUnits]"
puts $file "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"

# Write each signal port with its shape and the edge that it touches
proc edge_of {box die} {
    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    return [expr {[llength $edges] == 1 ? $edges : "none"}]
}
set signals 0
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    set direction [string tolower [$bterm getIoType]]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$type in {POWER GROUND}} {
                puts $file [join [list supply [$bterm getName] $type $layer {*}$shape] \t]
            } else {
                puts $file [join [list port [$bterm getName] $direction $layer {*}$shape [edge_of $box $die]] \t]
            }
        }
    }
    if {$type ni {POWER GROUND}} { incr signals }
}

# Write the layers that carry wires: the cells' M1, the routing layers and the grid's
set tech [ord::get_db_tech]
set top [$tech findLayer [handoff_setting MAX_ROUTING_LAYER]]
if {$top eq "NULL"} {
    handoff_fail $check "no layer [handoff_setting MAX_ROUTING_LAYER] in the technology"
}
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$top getRoutingLevel]} {
        lappend layers [$layer getName]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getName] ni $layers} { lappend layers [$layer getName] }
        }
    }
}
foreach layer $layers {
    puts $file "layer\t$layer"
}

# Count the cells, and those without signal pins apart
set used {}
foreach inst [$block getInsts] {
    dict incr used [$inst getMaster]
}
set cells 0
set physical 0
dict for {master count} $used {
    incr cells $count
    set signal_pins [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
    }]
    if {![llength $signal_pins]} { incr physical $count }
}
puts $file "cells\t$cells\t$physical"
close $file
puts "$check: $signals signal ports, layers $layers, $cells cells of which $physical physical-only, written to $out"
