# SLVT cells on the worst setup paths

source flow/stage.tcl
set stage $::env(SLVT_PATHS_STAGE)
load_stage $stage
read_wires $::env(LAYOUT_DIR)/$stage.spef
set count $::env(SLVT_PATHS_COUNT)
set block [ord::get_db_block]

# Find the worst path to each of the worst ends at SS
set found [find_timing_paths -path_delay max -scenes func_slow -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
if {![llength $found]} {
    error "func_slow has no setup paths"
}

# List each path's cells by Vt
set table [open $::env(LAYOUT_DIR)/reports/${stage}_slvt_paths.tsv w]
puts $table "slack_ps\tcells\tslvt_cells\tstart\tend"
set slvt_cells {}
set path_cells {}
foreach path $found {
    set cells 0
    set slvt 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set name [get_full_name [get_property $pin instance]]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        incr cells
        dict set path_cells $name 1
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr slvt
            dict set slvt_cells $name 1
        }
    }
    puts $table [format "%.1f\t%d\t%d\t%s\t%s" [get_property $path slack] $cells $slvt \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table

# Write the SLVT cells once each
set listing [open $::env(LAYOUT_DIR)/reports/${stage}_slvt_cells.txt w]
puts $listing "# SLVT cells on the $count worst setup paths at SS of $stage, written by flow/slvt_paths.tcl"
puts $listing [join [lsort [dict keys $slvt_cells]] \n]
close $listing
puts [format "slvt_paths: %d paths, worst %.1f ps, %d cells on them, %d SLVT cells (%.1f%%)" [llength $found] \
    [get_property [lindex $found 0] slack] [dict size $path_cells] [dict size $slvt_cells] \
    [expr {100.0 * [dict size $slvt_cells] / max(1, [dict size $path_cells])}]]
