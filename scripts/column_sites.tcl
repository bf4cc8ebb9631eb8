# Column registers on their sites

source [file join [file dirname [info script]] layout_load.tcl]

set stage [own_setting OWN_STAGE]
set columns [own_setting OWN_COLUMNS]
set out [own_setting OWN_OUT]
set limit_um 1.0
puts "columns: each register of $columns within $limit_um um of its site in $stage"

own_load_stage $stage
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the sites
if {![file exists $columns]} {
    own_fail columns "no column list $columns"
}
set file [open $columns]
set header [gets $file]
if {[lrange [split $header \t] 0 2] ne {instance x_um y_um}} {
    own_fail columns "$columns does not start with instance, x_um, y_um"
}
set sites {}
set line_number 1
while {[gets $file line] >= 0} {
    incr line_number
    lassign [split $line \t] name x y
    if {$name eq "" || ![string is double -strict $x] || ![string is double -strict $y]} {
        own_fail columns "$columns line $line_number unreadable: $line"
    }
    lappend sites [list $name $x $y]
}
close $file
if {![llength $sites]} {
    own_fail columns "$columns lists no registers"
}

# Measure each register's distance from its site
set missing 0
set moved 0
set worst 0.0
set report {}
foreach site $sites {
    lassign $site name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr missing
        if {$missing <= 10} { puts "columns: $name is not in the stage" }
        lappend report [list $name $x $y - - missing]
        continue
    }
    lassign [$inst getLocation] at_x at_y
    set at_x [expr {double($at_x) / $dbu}]
    set at_y [expr {double($at_y) / $dbu}]
    set distance [expr {hypot($at_x - $x, $at_y - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $limit_um} {
        incr moved
        if {$moved <= 10} { puts [format "columns: %s at %.3f %.3f, %.3f um from its site %s %s" $name $at_x $at_y $distance $x $y] }
        lappend report [list $name $x $y $at_x $at_y moved]
    }
}
puts [format "columns: %d registers, %d missing, %d more than %.1f um away, largest distance %.3f um" \
    [llength $sites] $missing $moved $limit_um $worst]

# Write the figures
file mkdir [file dirname $out]
set file [open $out w]
puts $file "# column registers against their sites in $stage"
puts $file "registers\t[llength $sites]"
puts $file "missing\t$missing"
puts $file "moved\t$moved"
puts $file [format "largest_distance_um\t%.3f" $worst]
puts $file "limit_um\t$limit_um"
puts $file "result\t[expr {$missing || $moved ? {FAIL} : {PASS}}]"
foreach entry $report {
    puts $file [join $entry \t]
}
close $file

if {$missing || $moved} {
    own_fail columns "$missing registers missing and $moved more than $limit_um um from their sites"
}
puts [format "columns: PASS every register within %.3f um of its site" $worst]
