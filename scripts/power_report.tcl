# Standard-cell power of one testbench run

source [file join [file dirname [info script]] layout_load.tcl]

set stage [own_setting OWN_STAGE]
set vcd [own_setting OWN_VCD]
set run [own_setting OWN_RUN]
set out [own_setting OWN_OUT]
set sdc [own_setting OWN_SDC]
puts "power: run $run on $stage at the typical corner, activity from $vcd"

# Load the stage at TT with its parasitics and the functional constraints
own_read_liberty typical
own_load_stage $stage
set ::clock_tree_built 1
read_sdc $sdc
set parasitics [own_parasitics]

# Annotate the activity of the run and count the pins that it reaches
if {![file exists $vcd]} {
    own_fail power "no VCD $vcd"
}
read_vcd -scope clid_tb/dut $vcd
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    own_fail power "unreadable activity annotation:\n$annotation"
}
set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "power: activity of %d pins from the VCD, %.1f%% of all" $annotated $share]

# Sum the groups of the power report
with_output_to_variable report { report_power -digits 6 }
puts $report
set groups {}
foreach name {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$name\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
        own_fail power "no $name line in the power report"
    }
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
            own_fail power "unreadable $name line in the power report"
        }
    }
    dict set groups $name [list $internal $switching $leakage $total]
}
set cells_mw 0.0
foreach name {Sequential Combinational Clock} {
    set cells_mw [expr {$cells_mw + 1000.0 * [lindex [dict get $groups $name] 3]}]
}
set clock_mw [expr {1000.0 * [lindex [dict get $groups Clock] 3]}]
set macro_mw [expr {1000.0 * [lindex [dict get $groups Macro] 3]}]
puts [format "power: run %s standard cells %.4f mW (clock tree %.4f mW), macros %.4f mW" \
    $run $cells_mw $clock_mw $macro_mw]

# Write the figures
file mkdir [file dirname $out]
set file [open $out w]
puts $file "run\t$run"
puts $file "stage\t$stage"
puts $file "vcd\t$vcd"
puts $file "parasitics\t$parasitics"
puts $file [format "annotated_pct\t%.2f" $share]
foreach name {Sequential Combinational Clock Macro Pad Total} {
    puts $file [format "%s_mw\t%.6f" [string tolower $name] [expr {1000.0 * [lindex [dict get $groups $name] 3]}]]
}
puts $file [format "standard_cell_mw\t%.6f" $cells_mw]
close $file

# Write the power of every cell, where a run asks for it, so that the clock tree's share can be split
if {[info exists ::env(OWN_POWER_INSTANCES)] && $::env(OWN_POWER_INSTANCES) ne ""} {
    set file [open $::env(OWN_POWER_INSTANCES) w]
    puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [get_cells *] {
        puts $file "[get_full_name $inst]\t[get_property $inst ref_name]\t[join [sta::instance_power $inst [sta::cmd_scene]] \t]"
    }
    close $file
    puts "power: cell figures in $::env(OWN_POWER_INSTANCES)"
}

if {$share < 95.0} {
    own_fail power [format "the VCD reaches only %.1f%% of the pins, below 95%%" $share]
}
puts "power: PASS run $run measured"
