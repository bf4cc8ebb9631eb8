# Scan chain stitching of clid

source flow/setup.tcl
load_design 3_place
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# Find the driving pin or port of a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set source [driver $net]
        if {$source eq ""} { return "" }
        if {[string match *dbBTerm* $source]} { return [$source getName] }
        set inst [$source getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { lappend inputs $pin }
        }
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}

# List the clock gates between a clock pin and its port, the nearest first
proc clock_gates {iterm} {
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set source [driver $net]
        if {$source eq "" || [string match *dbBTerm* $source]} break
        set inst [$source getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            lappend gates [$inst getName]
            set iterm [$inst findITerm CLK]
        } else {
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} { lappend inputs $pin }
            }
            if {[llength $inputs] != 1} break
            set iterm [lindex $inputs 0]
        }
    }
    return $gates
}

# Collect the scan flops by clock root, with the gates that their clock passes
set flops {}
set clock_of {}
set gates_of {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    dict set gates_of $inst [clock_gates [$inst findITerm CLK]]
    if {$root ni $::env(SCAN_CLOCK_PORTS)} {
        error "cannot trace the clock of [$inst getName] to a clock port (found '$root')"
    }
    dict lappend flops $root $inst
    dict set clock_of $inst $root
}
set total [tcl::mathop::+ {*}[lmap {root list} $flops { llength $list }]]
dict for {root list} $flops {
    puts "[llength $list] scan flops on $root"
}

# Mark flops fed from another clock within a few gates, which no chain may end on
proc crosses_clocks {inst} {
    set frontier [list [$inst findITerm D]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach pin $frontier {
            set net [$pin getNet]
            if {$net eq "NULL"} continue
            set source [driver $net]
            if {$source eq "" || [string match *dbBTerm* $source]} continue
            set cell [$source getInst]
            if {[dict exists $::clock_of $cell]} {
                if {[dict get $::clock_of $cell] ne [dict get $::clock_of $inst]} { return 1 }
                continue
            }
            if {[regexp {^(DFF|SDF|ICG)} [[$cell getMaster] getName]] || [[$cell getMaster] isBlock]} continue
            foreach input [$cell getITerms] {
                if {[$input isInputSignal]} { lappend next $input }
            }
        }
        set frontier $next
    }
    return 0
}
set first_stages {}
foreach inst [dict keys $clock_of] {
    if {[crosses_clocks $inst]} { dict set first_stages $inst 1 }
}
puts "[dict size $first_stages] flops take data from the other clock"

# Share the chains between the clocks in proportion, at least one each
set chain_count $::env(SCAN_CHAINS)
set shares {}
set given 0
dict for {root list} $flops {
    set exact [expr {double([llength $list]) * $chain_count / $total}]
    set count [expr {max(1, int($exact))}]
    dict set shares $root $count
    dict set remainders $root [expr {$exact - $count}]
    incr given $count
}
while {$given < $chain_count} {
    set best [lindex [lsort -real -decreasing -stride 2 -index 1 $remainders] 0]
    dict incr shares $best
    dict set remainders $best -1.0
    incr given
}
if {$given > $chain_count} {
    error "$given chains needed for [dict size $flops] clocks, more than $chain_count"
}

# Order flops so that neighbours in a chain share a clock gate, then cut into chains
# Gated branches of the tree arrive up to 40 ps apart at the fast corner, and a link between
# them needs hold buffers, so the flops of one leaf gate follow each other. Unit gates follow a
# serpentine over the core, and within a unit the chain goes on to the nearest leaf gate, and
# within a leaf gate to the nearest flop, because a long link loads a functional output.
set band [expr {round(5.4 * [$block getDefUnits])}]
proc serpentine {x y} {
    set row [expr {int($y) / $::band}]
    list $row [expr {$row % 2 ? -int($x) : int($x)}]
}
proc centroid {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}
proc nearest {insts x y} {
    set best ""
    foreach inst $insts {
        lassign [$inst getLocation] at_x at_y
        set distance [expr {abs($at_x - $x) + abs($at_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    lindex $best 1
}

# Walk the flops of one leaf gate from a point, each time to the nearest one left
proc walk_group {members x y} {
    set order {}
    while {[llength $members]} {
        set next [nearest $members $x $y]
        lappend order $next
        set members [lsearch -all -inline -not -exact $members $next]
        lassign [$next getLocation] x y
    }
    return $order
}

set chains {}
set group_count 0
dict for {root list} $flops {
    set leaves {}
    foreach inst $list {
        set gates [dict get $gates_of $inst]
        dict lappend leaves [list [lindex $gates end] [lindex $gates 0]] $inst
    }
    set units {}
    dict for {key members} $leaves {
        dict lappend units [lindex $key 0] $members
    }
    incr group_count [dict size $leaves]
    set unit_keyed {}
    dict for {unit groups} $units {
        lappend unit_keyed [list {*}[serpentine {*}[centroid [concat {*}$groups]]] $groups]
    }
    set ordered {}
    set x 0
    set y 0
    foreach groups [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $unit_keyed]] { lindex $entry 2 }] {
        set centres [lmap members $groups { centroid $members }]
        while {[llength $groups]} {
            set best 0
            set best_distance ""
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $centres $index] centre_x centre_y
                set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set walked [walk_group [lindex $groups $best] $x $y]
            lappend ordered {*}$walked
            lassign [[lindex $walked end] getLocation] x y
            set groups [lreplace $groups $best $best]
            set centres [lreplace $centres $best $best]
        }
    }
    set count [dict get $shares $root]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set length [expr {[llength $ordered] / $count + ($index < [llength $ordered] % $count)}]
        lappend chains [list $root [lrange $ordered $start [expr {$start + $length - 1}]]]
        incr start $length
    }
}
puts "$group_count groups of flops that share a leaf clock gate"

# Number chains by clock in the order of the clock ports, then along the edge of the scan ports
# The scan ports stand in index order along one edge, so each chain gets a port near it,
# and the chains of the last clock take the highest indexes.
lassign [[$block findBTerm scan_in\[0\]] getFirstPinLocation] found port_x port_y
set die [$block getDieArea]
set across_x [expr {min($port_x - [$die xMin], [$die xMax] - $port_x)}]
set across_y [expr {min($port_y - [$die yMin], [$die yMax] - $port_y)}]
set along [expr {$across_y <= $across_x ? 0 : 1}]
proc centroid {chain along} {
    set sum 0
    foreach inst [lindex $chain 1] { incr sum [lindex [$inst getLocation] $along] }
    expr {$sum / [llength [lindex $chain 1]]}
}
set keyed [lmap chain $chains {
    list [lsearch $::env(SCAN_CLOCK_PORTS) [lindex $chain 0]] [centroid $chain $along] $chain
}]
set chains [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

# Start each chain at the flop nearer its input, and end it on a flop fed from its own clock
proc distance {inst name} {
    lassign [$inst getLocation] x y
    lassign [[$::block findBTerm $name] getFirstPinLocation] found px py
    expr {abs($x - $px) + abs($y - $py)}
}
# Connect a pin, also on the column registers that are kept from sizing
proc connect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    $inst setDoNotTouch $kept
}
proc output_net {inst} {
    set pin [$inst findITerm QN]
    if {[$pin getNet] eq "NULL"} {
        connect $pin [odb::dbNet_create $::block "[$inst getName]_scan"]
    }
    $pin getNet
}
set buffer_master [$db findMaster $::env(HOLD_BUF_CELL)]
set records {}
set index 0
set link_buffers 0
foreach chain $chains {
    lassign $chain root members
    set input "scan_in\[$index\]"
    set output "scan_out\[$index\]"
    if {[distance [lindex $members end] $input] < [distance [lindex $members 0] $input]} {
        set members [lreverse $members]
    }
    for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
        if {![dict exists $first_stages [lindex $members $last]]} break
    }
    if {$last < 0} {
        error "chain $index holds only flops fed from the other clock"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    # Join the scan input port to the first flop
    set bterm [$block findBTerm $input]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $input]
        $bterm connect $net
    }
    connect [[lindex $members 0] findITerm SI] $net

    # Join each flop to the next, through a buffer at the driver where the link is long
    # A long link would load the output of a functional path with its wire.
    for {set position 1} {$position < [llength $members]} {incr position} {
        set driver [lindex $members $position-1]
        set load [lindex $members $position]
        lassign [$driver getLocation] x y
        lassign [$load getLocation] load_x load_y
        set length [expr {(abs($x - $load_x) + abs($y - $load_y)) / double([$block getDefUnits])}]
        if {$length <= $::env(SCAN_LINK_BUFFER_LENGTH)} {
            connect [$load findITerm SI] [output_net $driver]
            continue
        }
        set name scan_link_buffer_$link_buffers
        set buffer [odb::dbInst_create $block $buffer_master $name]
        [$buffer findITerm A] connect [output_net $driver]
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $net
        connect [$load findITerm SI] $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr link_buffers
    }

    # Drive the scan output port from the last flop, in place of its tie cell
    set out_net [[$block findBTerm $output] getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr loads }
        }
        if {!$loads} { odb::dbInst_destroy $tie }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect [output_net [lindex $members end]]
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set position 0
    foreach inst $members {
        lappend records [list $index $root $position [$inst getName] [expr {$position % 2 ? "inverted" : "true"}]]
        incr position
    }
    puts [format "chain %2d on %-4s %5d flops from %s to %s" $index $root [llength $members] $input $output]
    incr index
}
global_connect
puts "$link_buffers links longer than $::env(SCAN_LINK_BUFFER_LENGTH) um buffered"

# Write the chains, each flop with the polarity of scan_in that it holds
# Each SDFH stage passes on QN, so every second flop holds the inverse.
set file [open $::env(LAYOUT_DIR)/chains.tsv w]
puts $file "chain\tclock\tposition\tinstance\tpolarity"
foreach record $records {
    puts $file [join $record \t]
}
close $file

check_constraints
check_supplies
save_stage 4_stitch
