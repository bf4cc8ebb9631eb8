# Functional ECO of revision 2 on the spare cells

source flow/stage.tcl
source flow/spare_ties.tcl
load_stage 0_start
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tie_masters $::env(SPARE_TIE_CELLS)
set changed {}
set used {}

# Find a register by its RTL name
proc register {name} {
    set pattern "^[string map {[ {\[} ] {\]} . {\.}} $name]\\$"
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers match $name"
    }
    return [lindex $found 0]
}

# Find an instance's pin and its net
proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $name" }
    return $iterm
}
proc pin_net {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$name is open" }
    return $net
}

# Read a pin's place in um
proc place_of {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Read the driver of a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: net [$net getName] has no driver"
}

# Read the output of the first inverter that a net feeds, or nothing
proc inverter_output {net} {
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
            return [pin_net $inst Y]
        }
    }
    return ""
}

# Note a net whose pins change, so that its wires are routed again
proc touch {net} {
    if {$net ni $::changed} { lappend ::changed $net }
}

# List the free spares of the plan: every input on a tie net and the output open
set file [open $::env(SPARES_PLAN)]
gets $file
set free {}
while {[gets $file line] >= 0} {
    lassign [split $line \t] name master x y orient group
    if {$master in $tie_masters} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: planned spare $name is gone" }
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![tie_driven [$iterm getNet]]} { set open 0 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
    }
    if {$open} { dict lappend free $master [list $inst $x $y $group] }
}
close $file
puts "eco: [tcl::mathop::+ {*}[lmap {master cells} $free {llength $cells}]] free spare cells"

# Take the free spare of a master nearest to a place, and hook its pins to nets
# Inputs leave their tie nets, and the output drives a new net of the given name.
proc take_spare {kind place inputs output} {
    set master [lindex [lsearch -inline -all -glob [dict keys $::free] ${kind}_*] 0]
    if {$master eq ""} { error "eco: no free spare $kind" }
    lassign $place want_x want_y
    set best ""
    set best_distance 1e9
    foreach entry [dict get $::free $master] {
        lassign $entry inst x y group
        set distance [expr {hypot($x - $want_x, $y - $want_y)}]
        if {$distance < $best_distance} { set best $entry; set best_distance $distance }
    }
    if {$best eq ""} { error "eco: every spare $kind is taken" }
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    lassign $best inst x y group
    $inst setDoNotTouch 0

    foreach {name net} $inputs {
        set iterm [pin $inst $name]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        touch $tie
        $iterm connect $net
        touch $net
    }
    set net [odb::dbNet_create $::block $output]
    [pin $inst Y] connect $net
    touch $net
    $inst setDoNotTouch 1
    lappend ::used [list [$inst getName] $master $group [format %.1f $best_distance] $output]
    puts [format "eco: %s (group %d, %.1f um from its inputs) drives %s" [$inst getName] $group $best_distance $output]
    return $net
}

# Move a load pin onto another net
proc move_load {iterm net} {
    set old [$iterm getNet]
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $keep
    touch $old
    touch $net
    puts "eco: [$inst getName]/[[$iterm getMTerm] getName] moves from [$old getName] to [$net getName]"
}

# Find the middle of the places of some nets' drivers
proc middle {nets} {
    set sum_x 0.0
    set sum_y 0.0
    foreach net $nets {
        lassign [place_of [driver_of $net]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $nets]}] [expr {$sum_y / [llength $nets]}]
}

# Find the loads of a net whose cells lead to a pin within some levels of logic
proc leads_to {iterm target levels} {
    if {$iterm eq $target} { return 1 }
    if {$levels == 0} { return 0 }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} { return 0 }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [leads_to $load $target [expr {$levels - 1}]]} { return 1 }
        }
    }
    return 0
}
proc loads_leading_to {net target levels} {
    set found {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [leads_to $load $target $levels]} { lappend found $load }
    }
    return $found
}

# Read the logic value of a pin under the case analysis
proc logic_value {iterm} {
    sta::pin_sim_logic_value [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc hold_pins {values} {
    foreach {iterm value} $values {
        set_case_analysis $value [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
proc free_pins {iterms} {
    foreach iterm $iterms {
        unset_case_analysis [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}

# Open the global routes for edits
global_route -start_incremental

# Quiet group: trace 0
# The registers have only an inverted output. Bits 8 to 15 are taken after the inverter that
# each already feeds, so that the tree mixes NAND and NOR spares.
set inputs {}
set trace_pins {}
for {set bit 0} {$bit < 18} {incr bit} {
    set output [pin [register "detect.trace\[$bit\]"] QN]
    lappend trace_pins $output
    set inverted [pin_net [$output getInst] QN]
    set true [inverter_output $inverted]
    if {$bit >= 8 && $bit < 16 && $true ne ""} {
        lappend inputs [list $true any]
    } else {
        lappend inputs [list $inverted none]
    }
}

# Reduce the bits to one, pairing signals of the same sense
# NAND of two 'none' signals is 'any', NOR of two 'any' signals is 'none'.
set level 0
set count 0
while {[llength $inputs] > 1} {
    incr level
    set next {}
    foreach sense {none any} {
        set group [lsearch -all -inline -index 1 $inputs $sense]
        while {[llength $group] >= 2} {
            set pair [lrange $group 0 1]
            set group [lrange $group 2 end]
            set nets [lmap entry $pair {lindex $entry 0}]
            set kind [expr {$sense eq "none" ? "NAND2x1" : "NOR2x1"}]
            set net [take_spare $kind [middle $nets] [list A [lindex $nets 0] B [lindex $nets 1]] \
                eco_quiet_[incr count]]
            lappend next [list $net [expr {$sense eq "none" ? "any" : "none"}]]
        }
        lappend next {*}$group
    }

    # Invert the last single signal when each sense has one left
    if {[llength $next] == 2 && [lindex $next 0 1] ne [lindex $next 1 1]} {
        lassign [lindex $next 0] net sense
        set net [take_spare INVx1 [middle [list $net]] [list A $net] eco_quiet_[incr count]]
        set next [list [list $net [expr {$sense eq "none" ? "any" : "none"}]] [lindex $next 1]]
    }
    set inputs $next
}
lassign [lindex $inputs 0] busy sense
if {$sense eq "none"} {
    set busy [take_spare INVx1 [middle [list $busy]] [list A $busy] eco_quiet_busy]
}
puts "eco: [$busy getName] is high when the trace is not 0, after $level levels"

# Check the tree by case analysis: low on a zero trace, high on each single bit
for {set one -1} {$one < 18} {incr one} {
    set values {}
    for {set bit 0} {$bit < 18} {incr bit} { lappend values [lindex $trace_pins $bit] [expr {$bit == $one ? 0 : 1}] }
    hold_pins $values
    set value [logic_value [driver_of $busy]]
    free_pins $trace_pins
    if {$value ne [expr {$one < 0 ? 0 : 1}]} {
        error "eco: [$busy getName] is $value with [expr {$one < 0 ? {a zero trace} : "trace bit $one alone"}]"
    }
}
puts "eco: [$busy getName] is 0 on a zero trace and 1 on each of its 18 bits alone"

# Decision and write-back: gate phase 7 by the busy trace
# Phase 7 reaches the decision and the write-back on its inverted output, or on the inverter
# after it, through a few cells each. Find the one load on either net that leads to each.
set decision_data [pin [register detect.decision_flagged] D]
set write_data [pin [register detect.write_pending] D]
set phase_inverted [pin_net [register "detect.phase\[7\]"] QN]
set phase [inverter_output $phase_inverted]

# Invert phase 7 on a spare where the netlist uses its inverted output alone
if {$phase eq ""} {
    set phase [take_spare INVx1 [middle [list $phase_inverted]] [list A $phase_inverted] eco_quiet_phase_true]
    puts "eco: phase 7 has no inverter, so [$phase getName] inverts it on a spare"
}
set decision_loads {}
set write_loads {}
foreach net [list $phase_inverted $phase] sense {inverted true} {
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isSequential]} continue
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] eq $phase} continue
        set to_decision [leads_to $load $decision_data 3]
        set to_write [leads_to $load $write_data 3]
        if {$to_decision && $to_write} {
            error "eco: [$inst getName] leads to both the decision and the write-back"
        }
        if {$to_decision} { lappend decision_loads [list $load $sense] }
        if {$to_write} { lappend write_loads [list $load $sense] }
    }
}
foreach {what loads} [list decision $decision_loads write-back $write_loads] {
    if {[llength $loads] != 1} { error "eco: phase 7 reaches the $what through [llength $loads] pins" }
}

# Move each load to the gated phase of its sense
set target [place_of [lindex $decision_loads 0 0]]
set gated_inverted [take_spare NAND2x1 $target [list A $phase B $busy] eco_quiet_phase_n]
set gated ""
foreach entry [concat $decision_loads $write_loads] {
    lassign $entry load sense
    if {$sense eq "inverted"} {
        move_load $load $gated_inverted
        continue
    }
    if {$gated eq ""} {
        set gated [take_spare INVx1 [place_of $load] [list A $gated_inverted] eco_quiet_phase]
    }
    move_load $load $gated
}

# VERSION revision 2: find the word decode and the read qualifier by case analysis
set word_pins {}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend word_pins [pin [register "regs.access_word\[$bit\]"] QN]
}
set read_pins [list [pin [register regs.access_valid] QN] [pin [register regs.access_write] QN] \
    [pin [register regs.access_error] QN]]

# Gather the nets within three levels after some registers
proc nets_after {iterms levels} {
    set found {}
    set front [lmap iterm $iterms {$iterm getNet}]
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach net $front {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isSequential]} continue
                foreach output [$inst getITerms] {
                    set out [$output getNet]
                    if {[$output isOutputSignal] && $out ne "NULL" && $out ni $found} {
                        lappend found $out
                        lappend next $out
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# Keep the nets that are 0 for one input value and 1 for every other
proc decodes {pins wanted levels} {
    set candidates [lmap net [nets_after $pins $levels] {driver_of $net}]
    set width [llength $pins]
    for {set value 0} {$value < (1 << $width)} {incr value} {
        set values {}
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend values [lindex $pins $bit] [expr {($value >> $bit) & 1}]
        }
        hold_pins $values
        set expected [expr {$value == $wanted ? 0 : 1}]
        set candidates [lmap driver $candidates {
            expr {[logic_value $driver] eq $expected ? $driver : [continue]}
        }]
        free_pins $pins
    }
    lmap driver $candidates {$driver getNet}
}

# The registers hold inverted bits: VERSION (word 1) reads with inverted bits 11110,
# and a valid read with no error holds the inverted valid, write and error at 0, 1 and 1.
set version_select [decodes $word_pins 0x1E 2]
set read_select [decodes $read_pins 0x6 3]
foreach {what nets} [list "VERSION decode" $version_select "read qualifier" $read_select] {
    if {![llength $nets]} { error "eco: no $what found" }
    puts "eco: $what [join [lmap net $nets {$net getName}] {, }]"
}

# Take the port buffers' inputs
set port_data {}
foreach bit {0 1} {
    set bterm [$block findBTerm "ahb_hrdata\[$bit\]"]
    set buffer [driver_of [$bterm getNet]]
    lappend port_data [[$buffer getInst] findITerm A]
}

# Read the revision that a valid read of VERSION gives, by case analysis
proc read_revision {} {
    set values {}
    foreach iterm $::word_pins bit {0 1 1 1 1} { lappend values $iterm $bit }
    foreach iterm $::read_pins bit {0 1 1} { lappend values $iterm $bit }
    hold_pins $values
    set revision 0
    for {set bit 0} {$bit < 8} {incr bit} {
        set value [logic_value [driver_of [[$::block findBTerm "ahb_hrdata\[$bit\]"] getNet]]]
        if {$value ni {0 1}} { error "eco: ahb_hrdata\[$bit\] is $value on a VERSION read" }
        incr revision [expr {$value << $bit}]
    }
    free_pins [concat $::word_pins $::read_pins]
    return $revision
}
if {[read_revision] != 1} { error "eco: the release layout reads revision [read_revision], not 1" }

# Bit 0: tie the VERSION decode high where it enters bit 0, which drops revision 1's bit
set bit0_loads {}
foreach net $version_select {
    lappend bit0_loads {*}[loads_leading_to $net [lindex $port_data 0] 12]
}
if {[llength $bit0_loads] != 1} { error "eco: the VERSION decode enters bit 0 through [llength $bit0_loads] pins" }
set load [lindex $bit0_loads 0]
lassign [place_of $load] x y
set tie_high ""
set best 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $tie_masters 0] || ![string match spare_* [$inst getName]]} continue
    lassign [place_of [lindex [$inst getITerms] 0]] tie_x tie_y
    set distance [expr {hypot($tie_x - $x, $tie_y - $y)}]
    if {$distance < $best} { set best $distance; set tie_high $inst }
}
set tie_net [[lindex [lmap iterm [$tie_high getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
$tie_net setDoNotTouch 0
move_load $load $tie_net
$tie_net setDoNotTouch 1
lappend used [list [$tie_high getName] [[$tie_high getMaster] getName] [lindex [split [$tie_high getName] _] 1] \
    [format %.1f $best] [$tie_net getName]]

# Bit 1: OR a VERSION read into the port's data
set version_net [lindex $version_select 0]
set read_net [lindex $read_select end]
set bit1 [lindex $port_data 1]
set old_data [$bit1 getNet]
set version_read [take_spare NOR2x1 [place_of $bit1] [list A $version_net B $read_net] eco_version_read]
set data_inverted [take_spare NOR2x1 [place_of $bit1] [list A $old_data B $version_read] eco_version_bit1_n]
set data [take_spare INVx1 [place_of $bit1] [list A $data_inverted] eco_version_bit1]
move_load $bit1 $data

# Check VERSION by case analysis: a valid read of word 1 gives revision 2
if {[read_revision] != 2} { error "eco: a VERSION read gives revision [read_revision]" }
puts "eco: a VERSION read gives revision 2"

# Drop the wires of every net whose pins changed, and route them again
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $used] spare cells used, [llength $changed] nets to route"
global_route -end_incremental
save_stage 1_rewire

# List the spares used and the nets changed
set file [open $::env(LAYOUT_DIR)/spares_used.tsv w]
puts $file "instance\tmaster\tgroup\tdistance_um\tdrives"
foreach entry $used { puts $file [join $entry \t] }
close $file
set file [open $::env(LAYOUT_DIR)/nets_changed.txt w]
foreach net $changed { puts $file [$net getName] }
close $file
