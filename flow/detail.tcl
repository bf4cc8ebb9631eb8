# Repair and detailed placement of clid

source flow/setup.tcl
load_design 4_stitch
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Split placed members into groups of at most a given size, cutting the longer side at the
# share of the members that gives each part whole groups
proc split_groups {members limit} {
    set count [llength $members]
    set groups [expr {($count + $limit - 1) / $limit}]
    if {$groups <= 1} {
        return [list $members]
    }
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    concat [split_groups [lrange $sorted 0 $first-1] $limit] [split_groups [lrange $sorted $first end] $limit]
}

# Build the scan enable tree
# Every SE pin sits the same number of levels below the port, and each buffer stands at the
# centroid of what it drives. The tree's delay keeps the enable's hold at the fast corner
# clear of the latest register clocks, which repair would otherwise pad with hold buffers.
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Collect the SE pins, taking out the buffers and inverter pairs that timing-driven placement put on the way
set members {}
set nets [list [list $scan_enable 0]]
set old_nets {}
set removed 0
while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            lappend nets [list $output [expr {$inverted ^ [string match *INV* $master]}]]
            $iterm disconnect
            [$inst findITerm Y] disconnect
            odb::dbInst_destroy $inst
            incr removed
            continue
        }
        if {[[$iterm getMTerm] getName] ne "SE" || $inverted} {
            error "scan enable reaches [$inst getName]/[[$iterm getMTerm] getName][expr {$inverted ? " inverted" : ""}], not an SE pin"
        }
        set box [$inst getBBox]
        lappend members [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$net ne $scan_enable} { lappend old_nets $net }
}
puts "scan enable reaches [llength $members] SE pins; took out $removed buffers and inverters"
set buffers {}
set level 0
while {[llength $members] > 1 || $level == 0} {
    set master [[ord::get_db] findMaster [lindex $::env(SCAN_ENABLE_BUFFERS) [expr {min($level, [llength $::env(SCAN_ENABLE_BUFFERS)] - 1)}]]]
    set next {}
    foreach group [split_groups $members $::env(SCAN_ENABLE_FANOUT)] {
        set name scan_enable_buffer_[llength $buffers]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign $member iterm x y
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch $kept
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $name
        lappend next [list [$buffer findITerm A] $x $y]
    }
    puts "scan enable level [incr level]: [llength $next] [$master getName]"
    set members $next
}
[lindex $members 0 0] connect $scan_enable
foreach net $old_nets {
    odb::dbNet_destroy $net
}

# Keep the tree through the repairs, which would otherwise take its buffers out or resize them
set_dont_touch [get_cells $buffers]

# Buffer long and heavy nets
# Ports under case analysis are buffered too, or a test port keeps every load.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
repair_design -case_ports

# Check that the scan enable got a buffer tree
set fanout [llength [$scan_enable getITerms]]
puts "scan enable port drives $fanout pins"
if {$fanout > 32} {
    error "scan enable drives $fanout pins without a buffer tree"
}

# Legalize and refine the placement
detailed_placement
improve_placement
check_placement -verbose
global_connect

# Check that every column register stands on its site
set file [open $::env(LAYOUT_DIR)/columns.tsv]
gets $file
set moved 0
while {[gets $file line] >= 0} {
    lassign [split $line \t] name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "column register $name is gone"
    }
    lassign [$inst getLocation] at_x at_y
    if {hypot($at_x / double($dbu) - $x, $at_y / double($dbu) - $y) > 1.0} {
        puts "column register $name moved from $x $y"
        incr moved
    }
}
close $file
if {$moved} {
    error "$moved column registers stand more than 1 um from their sites"
}
puts "every column register on its site"

# Report timing at the slow corner
estimate_parasitics -placement
file mkdir $::env(LAYOUT_DIR)/reports
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} \
    > $::env(LAYOUT_DIR)/reports/5_placed_timing.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 >> $::env(LAYOUT_DIR)/reports/5_placed_timing.rpt
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

check_constraints
check_supplies
save_stage 5_placed

# Write the netlist without taps for equivalence checks
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(LAYOUT_DIR)/5_placed.v
