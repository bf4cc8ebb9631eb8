# Spare cells of clid

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Take the rows, the taken spans and free_row from the register columns, placed just before
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Add the supply via stacks through M3 and M4 to the taken spans of the rows that they cross
# A change in metal could not reach a spare's pins under such a stack.
set blocked 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {![llength [lsearch -all -inline -regexp $layers {^M[34]$}]]} continue
            set y [expr {[$core yMin] + ([$box yMin] - [$core yMin]) / $row_height * $row_height}]
            for {} {$y < [$box yMax]} {incr y $row_height} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
            incr blocked
        }
    }
}
puts "$blocked supply via shapes through M3 or M4 kept clear"

# List the offsets of a group's window, in rows and sites, nearest first
set reach_rows 24
set reach_sites 100
set offsets {}
for {set row -$reach_rows} {$row <= $reach_rows} {incr row} {
    for {set column -$reach_sites} {$column <= $reach_sites} {incr column} {
        lappend offsets [list [expr {hypot($row * $row_height, $column * $site_width)}] $column $row]
    }
}
set offsets [lsort -real -index 0 $offsets]

# Find the group centres on the pitch, leaving out those on a macro
# A centre in a keep-out stays, and its group is placed at the edge of the keep-out.
set pitch [expr {round($::env(SPARE_GROUP_PITCH) * $dbu)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round(double($core_width) / $pitch))}]
set lines [expr {max(1, round(double($core_height) / $pitch))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $lines}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set centres {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + $column * $pitch_x + $pitch_x / 2}]
        set y [expr {[$core yMin] + $line * $pitch_y + $pitch_y / 2}]
        set covered 0
        foreach box $macros {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                set covered 1
                break
            }
        }
        if {!$covered} { lappend centres [list $x $y] }
    }
}
puts [format "%d of %d group places clear of the macros, %.2f x %.2f um apart" \
    [llength $centres] [expr {$columns * $lines}] [expr {$pitch_x / double($dbu)}] [expr {$pitch_y / double($dbu)}]]

# Add groups up to SPARE_GROUPS, each at the free site farthest from every group
# In the landscape outline the macros cover more grid places than the portrait one, and the sites
# under and beside the hold-buffer pairs would be left out of reach.
if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne ""} {
    set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
    set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
    # Sample every row, since a grid four rows apart missed the row just above the hold-buffer macros'
    # halo, where a register then sat 15.12 um from its nearest group.
    set step [expr {4 * $row_height}]
    set sites {}
    for {set y [expr {[$core yMin] + $row_height / 2}]} {$y < [$core yMax]} {incr y $row_height} {
        for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
            set free 1
            foreach box $macros {
                if {$x > [$box xMin] - $halo_x && $x < [$box xMax] + $halo_x
                    && $y > [$box yMin] - $halo_y && $y < [$box yMax] + $halo_y} {
                    set free 0
                    break
                }
            }
            if {$free} { lappend sites [list $x $y] }
        }
    }
    while 1 {
        set farthest ""
        foreach site $sites {
            lassign $site x y
            set nearest Inf
            foreach centre $centres {
                set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
            }
            if {$farthest eq "" || $nearest > [lindex $farthest 0]} {
                set farthest [list $nearest $x $y]
            }
        }
        lassign $farthest nearest x y
        if {[llength $centres] == $::env(SPARE_GROUPS)} {
            puts [format "every free site within %.2f um of a group" [expr {$nearest / double($dbu)}]]
            break
        }
        lappend centres [list $x $y]
        puts [format "group added at %.2f %.2f um, the free site farthest from every group (%.2f um)" \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$nearest / double($dbu)}]]
    }
}

# Place each group around its centre, widest cells first, each on the nearest free site
# Every input is tied low, but the pins named in SPARE_TIED_HIGH (the flop's active-low set and reset).
set low_master [$db findMaster [lindex $::env(SPARE_TIE_CELLS) 1]]
set high_master [$db findMaster [lindex $::env(SPARE_TIE_CELLS) 0]]
set cells {}
foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "no spare master $name" }
    lappend cells [list [$master getWidth] $master]
}
set cells [lsort -integer -decreasing -index 0 $cells]
set plan {}
set group 0
foreach centre $centres {
    lassign $centre centre_x centre_y
    set prefix [format "spare_%02d" $group]
    set tie_low [odb::dbNet_create $block ${prefix}_low]
    set tie_high [odb::dbNet_create $block ${prefix}_high]
    set kinds {}
    foreach entry [concat [list [list 0 $low_master] [list 0 $high_master]] $cells] {
        set master [lindex $entry 1]
        set width [$master getWidth]
        if {$master eq $low_master} {
            set name ${prefix}_tielo
        } elseif {$master eq $high_master} {
            set name ${prefix}_tiehi
        } else {
            set kind [string tolower [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]]
            dict incr kinds $kind
            set name ${prefix}_${kind}_[dict get $kinds $kind]
        }

        # Take the nearest free site to the centre
        set row ""
        foreach offset $offsets {
            lassign $offset distance column line
            set x [expr {$centre_x + $column * $site_width - $width / 2}]
            set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
            set y [expr {[$core yMin] + ($centre_y - [$core yMin]) / $row_height * $row_height + $line * $row_height}]
            set row [free_row $x $y $width]
            if {$row ne ""} break
        }
        if {$row eq ""} {
            error "no free site for $name within $reach_rows rows and $reach_sites sites of its group centre"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]

        # Tie the inputs, or drive the tie net
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$master eq $low_master && [$iterm isOutputSignal]} {
                $iterm connect $tie_low
            } elseif {$master eq $high_master && [$iterm isOutputSignal]} {
                $iterm connect $tie_high
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [expr {$pin in $::env(SPARE_TIED_HIGH) ? $tie_high : $tie_low}]
            }
        }

        # Keep every spare but the flop from repair, because a kept flop stops the clock tree builder
        if {![$master isSequential]} { $inst setDoNotTouch 1 }
        lappend plan [list $name [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            [$row getOrient] $group]
    }
    $tie_low setDoNotTouch 1
    $tie_high setDoNotTouch 1
    incr group
}
global_connect

# Write the planned site of every spare and tie cell
set file [open $::env(LAYOUT_DIR)/spares.tsv w]
puts $file "instance\tmaster\tx_um\ty_um\torient\tgroup"
foreach entry $plan {
    puts $file [format "%s\t%s\t%.3f\t%.3f\t%s\t%d" {*}$entry]
}
close $file
puts "placed [expr {[llength $plan] - 2 * $group}] spare cells and [expr {2 * $group}] tie cells in $group groups"
