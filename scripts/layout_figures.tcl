# Utilization, clock skew and insertion delay of one stage

source [file join [file dirname [info script]] layout_load.tcl]

set stage [own_setting OWN_STAGE]
set corner [own_setting OWN_CORNER]
set out [own_setting OWN_OUT]
set sdc ""
if {[info exists ::env(OWN_SDC)]} {
    set sdc $::env(OWN_SDC)
}
puts "layout: figures of $stage at the $corner corner"

own_read_liberty $corner
own_load_stage $stage
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir [file dirname $out]
set file [open $out w]
puts $file "stage\t$stage"
puts $file "corner\t$corner"

# Sum the areas of cells, taps and macros over the core
# Fill and decap cells are left out, as they only fill what placement left free.
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_um2 <= 0} {
    own_fail layout "the stage has no core area"
}
set cells_um2 0.0
set taps_um2 0.0
set macros_um2 0.0
set filler_um2 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros_um2 [expr {$macros_um2 + $area}]
    } elseif {[regexp {^TAPCELL} [$master getName]]} {
        set taps_um2 [expr {$taps_um2 + $area}]
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        set filler_um2 [expr {$filler_um2 + $area}]
    } else {
        set cells_um2 [expr {$cells_um2 + $area}]
        incr cells
    }
}
set utilization [expr {100.0 * ($cells_um2 + $macros_um2) / $core_um2}]
set with_taps [expr {100.0 * ($cells_um2 + $macros_um2 + $taps_um2) / $core_um2}]
puts [format "layout: core %.1f um2, %d cells %.1f um2, taps %.1f um2, macros %.1f um2, fill and decap %.1f um2" \
    $core_um2 $cells $cells_um2 $taps_um2 $macros_um2 $filler_um2]
puts [format "layout: utilization %.2f%% of the core by cells and macros, %.2f%% with taps" $utilization $with_taps]
puts $file "cells\t$cells"
foreach {name value} [list core_um2 $core_um2 cell_um2 $cells_um2 tap_um2 $taps_um2 macro_um2 $macros_um2 \
        fill_decap_um2 $filler_um2 utilization_pct $utilization utilization_with_taps_pct $with_taps] {
    puts $file [format "%s\t%.2f" $name $value]
}

# Time the clocks when constraints are given
if {$sdc eq ""} {
    close $file
    puts "layout: no constraints given, clocks not timed"
    exit 0
}
set ::clock_tree_built 1
read_sdc $sdc
set parasitics [own_parasitics]
puts $file "parasitics\t$parasitics"

# Count the buffers and inverters of the clock networks
set tree_cells {}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV|HB)} [get_property $inst ref_name]]} {
        dict set tree_cells [get_full_name $inst] 1
    }
}
puts $file "clock_tree_cells\t[dict size $tree_cells]"
puts "layout: [dict size $tree_cells] buffers and inverters in the clock networks"

# Insertion delay and skew over the register clock pins of each clock
foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} {
        own_fail layout "clock $name reaches no register"
    }
    set latest [tcl::mathfunc::max {*}$late]
    set earliest [tcl::mathfunc::min {*}$early]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set skew [expr {$latest - [tcl::mathfunc::min {*}$late]}]
    puts [format "layout: clock %s, %d registers, insertion delay %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
        $name [llength $late] $earliest $latest $mean $skew]
    puts $file [format "clock\t%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f" $name [llength $late] $earliest $mean $latest $skew]
}
close $file
puts "layout: figures written to $out"
