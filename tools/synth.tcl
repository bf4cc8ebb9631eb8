# clid synthesis with gatesyn

# Read the words: output folder, then sources and NAME=VALUE parameters of the top
set out_dir [lindex $argv 0]
set sources {}
set parameters {}
foreach word [lrange $argv 1 end] {
    if {[string match *=* $word]} {
        lappend parameters $word
    } else {
        lappend sources $word
    }
}
if {$out_dir eq "" || ![llength $sources]} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR SOURCES.. \[NAME=VALUE..\]"
}
file mkdir $out_dir/reports
puts "synth: [llength $sources] sources, parameters {$parameters}, into $out_dir"

# Pin the thread count so that runs repeat
set_thread_count 4

# Read the SS libraries, LVT first so that it is the base Vt, then the macros
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "synth: expected one $group $vt SS library, found {$found}"
        }
        lappend libraries {*}$found
    }
}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
foreach macro $macros {
    lappend libraries $lib_dir/$macro.lib
}
puts "synth: reading [llength $libraries] libraries"
read_liberty {*}$libraries

# Bar cells that the layout can't place and flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# Keep sequential and clock cells in the base Vt
set_dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL ICG*DC_ASAP7_75t_L}

# Price SLVT above its area, which holds its share of the cells under the limit
set slvt_price 0.04
if {[info exists ::env(SYNTH_SLVT_PRICE)]} {
    set slvt_price $::env(SYNTH_SLVT_PRICE)
}
set_layout_estimate -figures [list leak_price $slvt_price]

# Read the RTL with the macros as library cells
set rtl_options {}
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}
read_rtl -top clid {*}$rtl_options {*}$sources

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate register enables with the base-Vt ICG, whose test enable is tied low
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Read the functional constraints, those of release 1.1 unless make names a grade's
set sdc_file constraints/clid_func.sdc
if {[info exists ::env(SYNTH_SDC_FILE)]} {
    set sdc_file $::env(SYNTH_SDC_FILE)
}
puts "synth: constraints $sdc_file"
read_sdc -read_dir /opt/signoff $sdc_file

# Take the clocks as balanced at every register, gated or not, as the tree and the port budgets will have them.
# Left to estimate the tree, gatesyn charges each output behind a gate with the gated branch's depth.
set_clock_latency 0 [all_clocks]

# Derate cells 5% beyond the constraints, which leaves room for what placement and repair add
set_timing_derate -late 1.10 -cell_delay

# Build, keeping the stages for the equivalence check
puts "synth: synthesizing"
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# Write the netlist
write_netlist $out_dir/clid.v
puts "synth: wrote $out_dir/clid.v"

# Report cells, area and timing at the derate of the constraints
set_timing_derate -late 1.05 -cell_delay
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_design_area > $out_dir/reports/area.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/setup.txt
report_check_types > $out_dir/reports/design_rules.txt

# Follow a clock pin up through buffers and inverters to its source
proc clock_source {pin} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        set pins [[$pin net] pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[$other is_top_level_port] || [$other is_driver]} {
                set driver $other
                break
            }
        }
        $pins finish
        if {$driver eq "" || [$driver is_top_level_port]} {
            return port
        }
        set cell [$driver instance]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return gate
        }
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            return $master
        }
        set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    return deep
}

# Count flops behind clock gates
set flops 0
set gated 0
set ungated {}
foreach cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell is_macro]} continue
    incr flops
    set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock == 1"] 0]
    if {[clock_source $clock_pin] eq "gate"} {
        incr gated
    } else {
        lappend ungated [get_full_name $cell]
    }
}

# Count cells and area by Vt, macros aside
set counts [dict create LVT 0 SLVT 0 other 0]
set areas [dict create LVT 0.0 SLVT 0.0 other 0.0]
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        *_ASAP7_75t_L { set vt LVT }
        *_ASAP7_75t_SL { set vt SLVT }
        default { set vt other }
    }
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + [get_property $cell area]}]
}
set logic_cells [expr [join [dict values $counts] +]]
set logic_area [expr [join [dict values $areas] +]]
set slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, $logic_cells)}]
set gated_share [expr {100.0 * $gated / max(1, $flops)}]

# Write the summary
set summary [open $out_dir/reports/summary.txt w]
puts $summary "parameters    {$parameters}"
puts $summary "cells         $logic_cells (macros aside)"
puts $summary "area_um2      [format %.1f $logic_area]"
puts $summary "flops         $flops"
puts $summary "flops_gated   $gated ([format %.1f $gated_share]%)"
puts $summary "cells_lvt     [dict get $counts LVT]"
puts $summary "cells_slvt    [dict get $counts SLVT] ([format %.1f $slvt_share]%)"
puts $summary "cells_other   [dict get $counts other]"
puts $summary "area_slvt_um2 [format %.1f [dict get $areas SLVT]]"
puts $summary "worst_slack   [format %.1f [worst_slack -max]] ps (ideal clocks, fan-out not yet buffered)"
close $summary
set listing [open $out_dir/reports/ungated.txt w]
puts $listing [join $ungated \n]
close $listing
set summary [open $out_dir/reports/summary.txt]
foreach line [split [string trim [read $summary]] \n] {
    puts "synth: $line"
}
close $summary

# Hold the Vt mix and the gating to their limits
set failed 0
if {$slvt_share > 28.0} {
    puts "synth: FAIL SLVT share [format %.1f $slvt_share]% is over 28%"
    set failed 1
}
if {$gated_share < 90.0} {
    puts "synth: FAIL [format %.1f $gated_share]% of flops behind clock gates, under 90%"
    set failed 1
}
exit $failed
