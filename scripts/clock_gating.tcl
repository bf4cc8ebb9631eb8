# Flip-flops behind clock gates

source [file join [file dirname [info script]] layout_load.tcl]

set stage [own_setting OWN_STAGE]
set out [own_setting OWN_OUT]
set limit_pct 90.0
puts "gating: flip-flops behind an ICG in $stage, limit $limit_pct%"

own_load_stage $stage
set block [ord::get_db_block]

# Find the pin or port that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# Trace a clock pin up through buffers and inverters to a clock gate or a root
# A cell with one signal input passes the clock on; any other cell or a port ends the trace.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list open ""]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list undriven [$net getName]]
        }
        if {[string match *dbBTerm* $driver]} {
            return [list port [$driver getName]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [$inst getName]]
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            return [list logic [$inst getName]]
        }
        set iterm [lindex $inputs 0]
    }
    return [list loop ""]
}

# Classify every flip-flop
set flops 0
set gated 0
set ungated {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF)} [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        own_fail gating "flip-flop [$inst getName] ([$master getName]) has no CLK pin"
    }
    incr flops
    lassign [clock_source $clock] kind source
    if {$kind eq "gate"} {
        incr gated
    } else {
        lappend ungated [list [$inst getName] $kind $source]
    }
}
if {$flops == 0} {
    own_fail gating "no flip-flops in $stage"
}
set share [expr {100.0 * $gated / $flops}]

# Report the ungated flip-flops by what clocks them
set roots {}
foreach entry $ungated {
    dict incr roots "[lindex $entry 1] [lindex $entry 2]"
}
foreach {root count} [lsort -stride 2 -index 1 -integer -decreasing $roots] {
    puts [format "gating: %5d ungated flip-flops clocked from %s" $count $root]
}
puts [format "gating: %d of %d flip-flops behind a clock gate, %.1f%%" $gated $flops $share]

# Write the figures and the list
file mkdir [file dirname $out]
set file [open $out w]
puts $file "# flip-flops behind clock gates in $stage"
puts $file "flops\t$flops"
puts $file "gated\t$gated"
puts $file [format "gated_pct\t%.2f" $share]
puts $file "limit_pct\t$limit_pct"
puts $file "result\t[expr {$share >= $limit_pct ? {PASS} : {FAIL}}]"
puts $file "# ungated flip-flop, what ends the trace, where"
foreach entry $ungated {
    puts $file [join $entry \t]
}
close $file

if {$share < $limit_pct} {
    own_fail gating [format "%.1f%% of flip-flops behind clock gates, below %.0f%%" $share $limit_pct]
}
puts [format "gating: PASS %.1f%% of flip-flops behind clock gates" $share]
