# Register columns beside the macros of clid

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Order instances by the numbers in their names
proc bit_order {insts} {
    set keyed {}
    foreach inst $insts {
        set indexes [regexp -all -inline {[0-9]+} [regsub {^.*?[./]} [$inst getName] {}]]
        lappend keyed [list [join [lmap index $indexes { format %06d $index }] .] $inst]
    }
    lmap pair [lsort -index 0 $keyed] { lindex $pair 1 }
}

# Find instances by name pattern, on names as written in the netlist
proc find_registers {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    return $found
}

# Collect rows by their lower edge, and what already stands in them
set rows {}
foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Find the row piece that holds a cell of this width at x and y
proc free_row {x y width} {
    if {![dict exists $::rows $y]} { return "" }
    foreach row [dict get $::rows $y] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        if {[dict exists $::taken $y]} {
            foreach span [dict get $::taken $y] {
                if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} { return "" }
            }
        }
        return $row
    }
    return ""
}

# Hold buffer room before a macro's pin edge, from its driven inputs
set hold_buffer [$db findMaster $::env(HOLD_BUF_CELL)]
set hold_buffer_area [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight] / double($dbu * $dbu)}]
proc hold_room {macro} {
    set inputs 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
        incr inputs
    }
    set height [expr {[[$macro getMaster] getHeight] / double($::dbu)}]
    set room [expr {$::env(HOLD_BUFFERS_PER_INPUT) * $inputs * $::hold_buffer_area / ($height * $::env(PLACE_DENSITY))}]
    return [list $inputs $room]
}

# Place columns of registers along the pin edge of a macro, bit 0 at the bottom
set first [lindex [$block getRows] 0]
set site_width [[$first getSite] getWidth]
set row_height [[$first getSite] getHeight]
set origin_x [[$block getCoreArea] xMin]
set origin_y [[$block getCoreArea] yMin]
set assignment {}
proc place_columns {macro columns} {
    set box [$macro getBBox]
    set outward [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
    set edge [expr {$outward > 0 ? [$box xMax] : [$box xMin]}]
    lassign [hold_room $macro] inputs room
    set gap [expr {round(($::env(MACRO_ROWS_HALO_X) + $room) * $::dbu)}]
    set gap [expr {(($gap + $::site_width - 1) / $::site_width) * $::site_width}]
    set first_row [expr {$::origin_y + (([$box yMin] - $::origin_y + $::row_height - 1) / $::row_height) * $::row_height}]
    set row_count [expr {([$box yMax] - $first_row) / $::row_height}]
    puts [format "%s: %d inputs, %.2f um for hold buffers, %d columns" \
        [$macro getName] $inputs $room [llength $columns]]
    set offset $gap
    foreach column $columns {
        set width [tcl::mathfunc::max {*}[lmap inst $column { [$inst getMaster] getWidth }]]
        set count [llength $column]
        if {$count > $row_count} {
            error "[llength $column] registers do not fit in one column beside [$macro getName]"
        }
        set index 0
        foreach inst $column {
            set x [expr {$outward > 0 ? $edge + $offset : $edge - $offset - $width}]
            set x [expr {$x - ($x - $::origin_x) % $::site_width}]
            set target [expr {$first_row + (2 * $index + 1) * $row_count / (2 * $count) * $::row_height}]

            # Take the nearest free row to the bit's place
            set placed 0
            foreach step {0 1 -1 2 -2 3 -3 4 -4} {
                set y [expr {$target + $step * $::row_height}]
                set row [free_row $x $y [[$inst getMaster] getWidth]]
                if {$row eq ""} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                dict lappend ::taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
                lappend ::assignment [list [$inst getName] $x $y [$row getOrient] [$macro getName]]
                set placed 1
                break
            }
            if {!$placed} {
                error "no free site for [$inst getName] beside [$macro getName]"
            }
            incr index
        }
        set offset [expr {$offset + $width + 2 * $::site_width}]
    }
}

# Place covariance accumulators beside the baseline macros, the first half of the elements at the first
set elements {}
foreach inst [bit_order [find_registers $::env(COVARIANCE_REGISTERS)]] {
    regexp {\[([0-9]+)} [$inst getName] -> element
    dict lappend elements $element $inst
}
if {[dict size $elements] < 2} {
    error "no covariance accumulators match $::env(COVARIANCE_REGISTERS)"
}
set baselines [find_macros fakeram_256x128 $::env(BASELINE_MACROS)]
set half [expr {[dict size $elements] / 2}]
set element_ids [dict keys $elements]
place_columns [lindex $baselines 0] [list [concat {*}[lmap id [lrange $element_ids 0 $half-1] { dict get $elements $id }]]]
place_columns [lindex $baselines 1] [list [concat {*}[lmap id [lrange $element_ids $half end] { dict get $elements $id }]]]

# Place lane registers beside the hold buffer macro of their lanes, one column for each kind
set regfiles [find_macros fakeregfile_128x64]
set kinds {}
foreach pattern [regexp -all -inline {\S+} $::env(LANE_REGISTERS)] {
    set registers [bit_order [find_registers $pattern]]
    if {[llength $registers] % [llength $regfiles]} {
        error "[llength $registers] registers match $pattern, not a multiple of [llength $regfiles] macros"
    }
    lappend kinds $registers
}
foreach macro $regfiles {
    set index [lsearch $regfiles $macro]
    set columns {}
    foreach registers $kinds {
        set share [expr {[llength $registers] / [llength $regfiles]}]
        lappend columns [lrange $registers [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    }
    place_columns $macro $columns
}

# Keep the columns out of sizing, and write where each register stands
set file [open $::env(LAYOUT_DIR)/columns.tsv w]
puts $file "instance\tx_um\ty_um\torient\tmacro"
foreach entry $assignment {
    lassign $entry name x y orient macro
    [$block findInst $name] setDoNotTouch 1
    puts $file [format "%s\t%.3f\t%.3f\t%s\t%s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient $macro]
}
close $file
puts "placed [llength $assignment] registers in columns"
