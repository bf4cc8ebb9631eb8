# Floorplan picture of clid

# Check for the GUI, without which the cells are drawn but not coloured
if {![gui::enabled]} {
    error "run floorplan_picture.tcl in openroad -gui, with QT_QPA_PLATFORM=offscreen"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "final"}]
read_def $::env(LAYOUT_DIR)/$stage.def
set block [ord::get_db_block]

# Seed the units from register names
# Synthesis flattens the logic, so only registers keep the unit instance of the RTL in their names.
set units {llr quant cov detect link regs cdc}
set unit_of [dict create]
set unnamed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[regexp {^([a-z]+)[./]} [$inst getName] -> prefix] && $prefix in $units} {
        dict set unit_of $inst $prefix
    } else {
        lappend unnamed $inst
    }
}
puts "[dict size $unit_of] cells named by unit, [llength $unnamed] unnamed"

# Give each unnamed cell the unit of most of its neighbours, a ring at a time
# Nets of more than 16 pins are left out, because clock, reset and enable nets cross units.
for {set round 1} {[llength $unnamed] > 0} {incr round} {
    set found [dict create]
    set left {}
    foreach inst $unnamed {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pins [$net getITerms]
            if {[llength $pins] > 16} continue
            foreach pin $pins {
                set other [$pin getInst]
                if {[dict exists $unit_of $other]} {
                    dict incr votes [dict get $unit_of $other]
                }
            }
        }
        if {[dict size $votes] == 0} {
            lappend left $inst
            continue
        }
        dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    if {[dict size $found] == 0} break
    set unit_of [dict merge $unit_of $found]
    set unnamed $left
    puts "round $round: [dict size $found] cells joined a unit, [llength $unnamed] left"
}

# Mark the column registers beside the macros in red
# The GUI has eight fixed highlight colours, and a cell in two groups shows a blend, so the
# column registers stay out of their unit's group.
set columns_file $::env(LAYOUT_DIR)/columns.tsv
set columns [open $columns_file]
if {[gets $columns] ne "instance\tx_um\ty_um\torient\tmacro"} {
    error "$columns_file does not start with the expected header"
}
set column_insts [dict create]
while {[gets $columns line] >= 0} {
    set name [lindex [split $line \t] 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "column register $name of $columns_file is not in $stage.def"
    }
    dict set column_insts $inst 1
    gui::highlight_inst $name 4
}
close $columns
if {[dict size $column_insts] == 0} {
    error "$columns_file lists no column register"
}
puts "[dict size $column_insts] column registers"

# Colour the other cells by unit
set groups {llr 0 quant 1 cov 2 detect 3 regs 5 cdc 6 link 7}
set counts [dict create]
dict for {inst unit} $unit_of {
    if {[dict exists $column_insts $inst]} continue
    gui::highlight_inst [$inst getName] [dict get $groups $unit]
    dict incr counts $unit
}
foreach unit $units {
    if {![dict exists $counts $unit]} {
        error "no cell of unit $unit in $stage.def"
    }
    puts [format "%-7s %6d cells" $unit [dict get $counts $unit]]
}
puts "[llength $unnamed] cells of no unit"

# Find the macros
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getMaster] getName] [$inst getBBox]
    }
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} count {2 2 4} {
    if {![dict exists $macros $master] || [llength [dict get $macros $master]] != $count} {
        error "expected $count macros of $master in $stage.def"
    }
}

# Return the box around boxes in um
set dbu [$block getDefUnits]
proc span {boxes} {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($::dbu)}}
}

# Label the macros
proc label_macros {boxes lines} {
    lassign [span $boxes] x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2 + 2.5 * ([llength $lines] - 1)}]
    foreach line $lines {
        gui::add_label [expr {($x0 + $x1) / 2}] $y $line "center" "black" 11
        set y [expr {$y - 5}]
    }
}
label_macros [dict get $macros fakeram_256x128] {baseline}
label_macros [dict get $macros fakeram_256x64] {counters}
set regfiles [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $macros fakeregfile_128x64]]
label_macros [lrange $regfiles 0 1] {hold buffers}
label_macros [lrange $regfiles 2 3] {hold buffers}

# Measure the die and the LLR strip
# The hold-buffer macros stand in the middle of the strip, which ends on a row edge.
lassign [span [list [$block getDieArea]]] die_x0 die_y0 die_width die_height
lassign [span [list [$block getCoreArea]]] core_x0 core_bottom
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
lassign [span $regfiles] regfile_x0 regfile_bottom regfile_x1 regfile_top
set strip_height [expr {$regfile_bottom + $regfile_top - 2 * $core_bottom}]
set strip_top [expr {$core_bottom + round($strip_height / $row_height) * $row_height}]
gui::add_ruler -3 $core_bottom -3 $strip_top "LLR strip" "" 0
gui::add_ruler 0 -3 $die_width -3 "die" "" 0
gui::add_ruler [expr {$die_width + 3}] 0 [expr {$die_width + 3}] $die_height "die" "" 0

# Write the legend beside the die
set legend_x [expr {$die_width + 9}]
set line_y [expr {$die_height - 4}]
gui::add_label $legend_x $line_y "cells by unit" "left center" "white" 11
# The text repeats the highlight colours as the GUI draws them over black.
set colours {0 #20e020 1 #e0e020 2 #20e0e0 3 #e020e0 4 #e02020 5 #208020 6 #a030a0 7 #4848ff}
foreach unit $units {
    set line_y [expr {$line_y - 7}]
    gui::add_label $legend_x $line_y $unit "left center" [dict get $colours [dict get $groups $unit]] 11
}
set line_y [expr {$line_y - 10}]
gui::add_label $legend_x $line_y "column" "left center" [dict get $colours 4] 11
gui::add_label $legend_x [expr {$line_y - 5}] "registers" "left center" [dict get $colours 4] 11
set line_y [expr {$line_y - 15}]
gui::add_label $legend_x $line_y "macros" "left center" "#c8f0a0" 11

# Draw cells and macros without wires, cell pins or fill
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 640}]
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$::env(LAYOUT_DIR)/clid_floorplan.png"}]
set options {}
foreach option {Nets/Signal Nets/Power Nets/Ground Nets/Clock Instances/Physical/Fill\ cell \
        Misc/Instances/Names Misc/Instances/Pins} {
    lappend options -display_option [list $option false]
}
# Give the area, because in the GUI the view has no size of its own until a window shows it
file delete -force $picture
save_image -area [list -8 -8 [expr {$die_width + 42}] [expr {$die_height + 3}]] -width $width {*}$options $picture
if {![file exists $picture]} {
    error "no picture written to $picture"
}
puts "wrote $picture"
