# Spare cells of the final layout

source flow/spare_ties.tcl
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tie_masters $::env(SPARE_TIE_CELLS)
set physical [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)]
puts "spares: checking $::env(SPARES_DB) against $::env(SPARES_PLAN)"

# Read the planned sites
set plan {}
set file [open $::env(SPARES_PLAN)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] name master x y orient group
    dict set plan $name [list $master $x $y $orient $group]
}
close $file
if {![dict size $plan]} {
    error "spares: $::env(SPARES_PLAN) plans no spare cells"
}

# Read the spares that a functional ECO used, if any
set used {}
if {[info exists ::env(SPARES_USED)]} {
    set file [open $::env(SPARES_USED)]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name master
        if {$master ni $tie_masters} { dict set used $name $master }
    }
    close $file
    if {![dict size $used]} {
        error "spares: $::env(SPARES_USED) lists no spare cell"
    }
}

# Find the spares: named so, every input on a tie cell's net and every output open
# A spare that an ECO used must have every input off the ties and its output driving a net.
# A named cell that fails its test is reported with the reason.
set found {}
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_[0-9]+_} $name]} continue
    if {[[$inst getMaster] getName] in $tie_masters} continue
    set inputs 0
    set in_use [dict exists $used $name]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            incr inputs
            if {$in_use && ($net eq "NULL" || [tie_driven $net])} {
                lappend faults "$name/$pin is still tied, though the ECO uses it"
            } elseif {!$in_use && ![tie_driven $net]} {
                lappend faults "$name/$pin has lost its tie"
            }
        } elseif {[$iterm isOutputSignal]} {
            if {$in_use && $net eq "NULL"} {
                lappend faults "$name/$pin drives nothing, though the ECO uses it"
            } elseif {!$in_use && $net ne "NULL"} {
                lappend faults "$name/$pin drives net [$net getName]"
            }
        }
    }
    if {!$inputs} { lappend faults "$name has no inputs" }
    dict set found $name $inst
}
dict for {name master} $used {
    if {![dict exists $found $name]} { lappend faults "$name, which the ECO uses, is not a spare cell" }
}

# Compare each spare and tie cell with its plan
set count_by_kind {}
set rows {}
dict for {name entry} $plan {
    lassign $entry master x y orient group
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "$name is gone"
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend faults "$name is [[$inst getMaster] getName], planned $master"
    }
    lassign [$inst getLocation] at_x at_y
    set at_x [expr {$at_x / double($dbu)}]
    set at_y [expr {$at_y / double($dbu)}]
    if {abs($at_x - $x) > 0.0005 || abs($at_y - $y) > 0.0005 || [$inst getOrient] ne $orient} {
        lappend faults [format "%s moved from %.3f %.3f %s to %.3f %.3f %s" $name $x $y $orient $at_x $at_y [$inst getOrient]]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set kind [expr {$master in $tie_masters ? "tie" : "spare"}]
    if {$kind eq "spare"} { dict incr count_by_kind $master }
    lappend rows [list $name $master $kind $group $at_x $at_y [$inst getOrient]]
}
dict for {name inst} $found {
    if {![dict exists $plan $name]} { lappend faults "$name is not in the plan" }
}

# Measure from each register to the centre of its nearest group
set centres {}
foreach row $rows {
    lassign $row name master kind group x y
    if {$kind ne "spare"} continue
    set inst [$block findInst $name]
    set box [$inst getBBox]
    dict lappend centres $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set groups {}
dict for {group points} $centres {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend groups [list $group [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set registers 0
set worst 0.0
set worst_register ""
set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master in $physical} continue
    incr placed
    if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master] || [dict exists $plan [$inst getName]]} continue
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest ""
    foreach entry $groups {
        set distance [expr {hypot([lindex $entry 1] - $x, [lindex $entry 2] - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance [lindex $entry 0]] }
    }
    if {[lindex $nearest 0] > $worst} {
        set worst [lindex $nearest 0]
        set worst_register "[$inst getName] (group [lindex $nearest 1])"
    }
}

# Write the list
set spares [tcl::mathop::+ {*}[dict values $count_by_kind]]
set ties [llength [lsearch -all -index 2 $rows tie]]
file mkdir [file dirname $::env(SPARES_OUT)]
set file [open $::env(SPARES_OUT) w]
puts $file "# generated by flow/spares_report.tcl from $::env(SPARES_DB)"
puts $file "instance\tmaster\tkind\tgroup\tx_um\ty_um\torient"
foreach row [lsort -dictionary -index 0 $rows] {
    puts $file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" {*}$row]
}
close $file

# Report the counts and the reach
dict for {master count} $count_by_kind {
    puts [format "spares: %4d %s" $count $master]
}
puts "spares: $spares spare cells and $ties tie cells in [llength $groups] groups"
if {[dict size $used]} {
    set by_master {}
    dict for {name master} $used { dict incr by_master $master }
    puts "spares: [dict size $used] spare cells used by the ECO, [join [lmap {master count} $by_master {format "%d %s" $count $master}] {, }]"
}
puts "spares: $placed placed cells, [expr {$placed - $spares - $ties}] without the spare and tie cells"
puts [format "spares: %d registers, the farthest %.2f um from the centre of a group, %s" $registers $worst $worst_register]
if {$worst > $::env(SPARE_REACH)} {
    lappend faults [format "register %s is %.2f um from the nearest group, over %s um" $worst_register $worst $::env(SPARE_REACH)]
}
foreach fault [lrange $faults 0 19] {
    puts "spares: $fault"
}
if {[llength $faults]} {
    error "spares: FAIL [llength $faults] faults"
}
puts "spares: PASS every spare on its site, [expr {[dict size $used] ? "those that the ECO uses in use, every other" : "each"}] tied with its outputs open"
