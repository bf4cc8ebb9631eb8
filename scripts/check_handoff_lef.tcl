# Abstract of the hand-off read back

source [file join [file dirname [info script]] check_handoff_load.tcl]

set check lef
set lef [handoff_input $check [handoff_setting HANDOFF_VIEW]]
set facts [handoff_input $check [handoff_setting HANDOFF_DESIGN]]

# Read the design's outline, ports, supply shapes and layers
set ports {}
set supplies {}
set layers {}
set file [open $facts]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        units { set units [lindex $fields 1] }
        die { set die [lrange $fields 1 4] }
        port { dict set ports [lindex $fields 1] [lrange $fields 2 end] }
        supply { dict lappend supplies [lindex $fields 1] [lrange $fields 3 7] }
        layer { lappend layers [lindex $fields 1] }
    }
}
close $file
if {![info exists die] || ![dict size $ports] || ![llength $layers]} {
    handoff_fail $check "$facts holds no outline, ports or layers"
}

# Read the abstract on the technology
read_lef [handoff_input $check [handoff_setting TECH_LEF]]
read_lef $lef
set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster clid]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
    handoff_fail $check "$lef holds no macro clid"
}
set scale [expr {double($units) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
proc scaled {values} {
    lmap value $values { expr {round($value * $::scale)} }
}
set failures {}

# Check the class and the size against the die
lassign $die die_x die_y die_right die_top
set size [scaled [list [$master getWidth] [$master getHeight]]]
puts "$check: macro clid, class [$master getType], size [lmap value $size { expr {$value / double($units)} }] um"
if {[$master getType] ne "BLOCK"} {
    lappend failures "class [$master getType], not BLOCK"
}
if {$size ne [list [expr {$die_right - $die_x}] [expr {$die_top - $die_y}]]} {
    lappend failures "size $size is not the die's"
}

# Name the edge of the abstract that a shape touches
proc edge_of {box width height} {
    lassign $box left bottom right top
    set edges {}
    if {$left == 0} { lappend edges west }
    if {$right == $width} { lappend edges east }
    if {$bottom == 0} { lappend edges south }
    if {$top == $height} { lappend edges north }
    return [expr {[llength $edges] == 1 ? $edges : "none"}]
}

# Compare each pin with the design's port: direction, layer, shape and edge
set seen {}
set supply_shapes {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
            set shape [scaled [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            lappend shapes [list [[$box getTechLayer] getName] {*}$shape]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_shapes $name [list [$mterm getSigType] $shapes]
        continue
    }
    dict set seen $name 1
    if {![dict exists $ports $name]} {
        lappend failures "pin $name is no port of the design"
        continue
    }
    lassign [dict get $ports $name] direction layer left bottom right top edge
    set wanted [list $layer [expr {$left - $die_x}] [expr {$bottom - $die_y}] [expr {$right - $die_x}] [expr {$top - $die_y}]]
    if {[string tolower [$mterm getIoType]] ne $direction} {
        lappend failures "pin $name is [string tolower [$mterm getIoType]], the port $direction"
    }
    if {[llength $shapes] != 1 || [lindex $shapes 0] ne $wanted} {
        lappend failures "pin $name has shapes {$shapes}, the port {$wanted}"
    } elseif {[edge_of [lrange [lindex $shapes 0] 1 4] {*}$size] ne $edge} {
        lappend failures "pin $name is not on the $edge edge"
    }
}
foreach name [dict keys $ports] {
    if {![dict exists $seen $name]} { lappend failures "port $name has no pin" }
}
puts "$check: [dict size $seen] signal pins against [dict size $ports] ports"

# Check that the supply pins are the design's supply shapes
foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supply_shapes $name]} {
        lappend failures "no $name pin"
        continue
    }
    lassign [dict get $supply_shapes $name] sig_type shapes
    set wanted [lmap shape [dict get $supplies $name] {
        lassign $shape layer left bottom right top
        list $layer [expr {$left - $die_x}] [expr {$bottom - $die_y}] [expr {$right - $die_x}] [expr {$top - $die_y}]
    }]
    set pin_layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    puts "$check: $name pin, $sig_type, [llength $shapes] shapes on $pin_layers against [llength $wanted] in the design"
    if {$sig_type ne $type} {
        lappend failures "$name is $sig_type, not $type"
    }
    if {[lsort $shapes] ne [lsort $wanted]} {
        lappend failures "the $name pin's shapes are not the design's"
    }
}

# Check that the obstructions cover the die on every layer with wires
# Each slab between two box edges must be covered from bottom to top.
set blocked {}
foreach box [$master getObstructions] {
    if {[$box isVia]} continue
    dict lappend blocked [[$box getTechLayer] getName] [scaled [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
lassign $size width height
foreach layer $layers {
    set boxes [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}]
    if {[llength $boxes] > 2000} {
        lappend failures "$layer has [llength $boxes] obstructions, too many to judge"
        continue
    }
    set edges [list 0 $width]
    foreach box $boxes {
        lappend edges [expr {max(0, min($width, [lindex $box 0]))}] [expr {max(0, min($width, [lindex $box 2]))}]
    }
    set edges [lsort -integer -unique $edges]
    set open 0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans [lsort -integer -index 0 [lmap box $boxes {
            if {[lindex $box 0] > $left || [lindex $box 2] < $right} continue
            list [lindex $box 1] [lindex $box 3]
        }]]
        set reach 0
        foreach span $spans {
            if {[lindex $span 0] > $reach} break
            set reach [expr {max($reach, [lindex $span 1])}]
        }
        if {$reach < $height} { incr open }
    }
    puts "$check: $layer, [llength $boxes] obstructions, [expr {$open ? "$open slabs open" : "die covered"}]"
    if {$open} {
        lappend failures "the obstructions leave $open slabs of $layer open"
    }
}

handoff_fail_on $check $failures "differences between $lef and the design"
puts "$check: PASS $lef has the design's [dict size $ports] ports, supplies, outline and obstructions"
