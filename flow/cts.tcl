# Clock tree of clid

source flow/stage.tcl
load_stage 5_placed
check_columns

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Buffer every switching port, and keep the buffers through the repairs
# The column registers leave dont_touch meanwhile, or the ports that feed them get no buffer.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
foreach entry [column_registers] { [lindex $entry 0] setDoNotTouch 0 }
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
foreach entry [column_registers] { [lindex $entry 0] setDoNotTouch 1 }
set port_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend port_buffers [$inst getName] }
}
set_dont_touch [get_cells $port_buffers]
detailed_placement
puts "buffered [llength $port_buffers] ports"

# Take the memory clock pins off their branches until the tree stands
# The tree builder would balance the memories on a tree of their own, apart from their registers.
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $::env(MEMORY_CLOCK_PINS) || [$iterm getNet] eq "NULL"} continue
        dict lappend memories [$inst getName] [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "took [dict size $memories] memories off their clock branches"

# Build the trees
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    {*}$::env(CTS_ARGS)
file mkdir $::env(LAYOUT_DIR)/reports
report_cts -out_file $::env(LAYOUT_DIR)/reports/6_cts_tree.rpt

# Count port budgets from the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Collect the nets of a branch, from the gate down through the tree's buffers
proc branch_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend found {*}[branch_nets $output] }
    }
    return $found
}

# Find the output pin that drives a net
proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    error "clock net [$net getName] has no driver"
}

# Name the pins of a net, its loads alone where loads_only is 1
proc net_pins {net {loads_only 0}} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {$loads_only && [$iterm isOutputSignal]} continue
        lappend pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
    }
    return $pins
}

# Find the top net of the buffered branch that drives a net, at its clock gate or port
proc branch_top {net} {
    while 1 {
        if {[catch {driver_pin $net} driver]} { return $net }
        set inst [[ord::get_db_block] findInst [file dirname $driver]]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}

# Hang clock pins on a buffer of their own, fed from a net of a branch, at the place and of the size
# that bring the first pin's clock nearest the target arrival at the fast corner
# At FF a buffer takes about 20 ps, and the wire to the pins about 0.35 ps a micron.
proc hang_clock_pins {pins branch target beside_pin buffer_name net_name {slow_floor ""} \
        {cells ""} {tries 10} {locations {pin driver}}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lassign $beside_pin x y
    if {$cells eq ""} { set cells $::env(MEMORY_CLOCK_BUFFERS) }
    set slew_target [clock_slew_target]
    make_instance $buffer_name [lindex $cells 0]
    make_net $net_name
    connect_pin $net_name $buffer_name/Y
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        connect_pin $net_name $pin
    }
    [$block findNet $net_name] setSigType CLOCK

    # Rank the branch nets by the arrival that they foretell from their distance
    set ranked {}
    foreach net [branch_nets $branch] {
        if {[catch {driver_pin $net} driver]} continue
        if {$slew_target ne "" && [regexp {^(memory|port|capture|unit)_clock_} [$net getName]]} continue
        set box [[$block findInst [file dirname $driver]] getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {(abs($driver_x - $x * $dbu) + abs($driver_y - $y * $dbu)) / double($dbu)}]
        set foretold [expr {[clock_arrival $driver func_fast] + 20 + 0.35 * $distance}]
        set beside_driver [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
        lappend ranked [list [expr {abs($foretold - $target)}] [$net getName] $beside_driver]
    }

    # Try the best few, the buffer at either end and in each size, and keep the nearest to the target
    # Where a slew target is set, a choice that misses it at the slow corner ranks below every other.
    # The tap net's own pins count too, because a long branch to the new buffer slows every load already on it.
    set best ""
    set input ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
        lassign $entry score net beside_driver
        if {$input ne ""} { disconnect_pin $input $buffer_name/A }

        # Allow the tap net a small rise over its own slew, where a layout asks for it
        # A tree net at the top of its ladder can stand over the target by the placement estimate
        # already, and the target would then bar every gate from it.
        set tap_limit $slew_target
        if {$slew_target ne "" && [info exists ::env(CLOCK_TAP_SLEW_RISE)] && $::env(CLOCK_TAP_SLEW_RISE) ne ""} {
            estimate_parasitics -placement
            set tap_pins [net_pins [$block findNet $net]]
            set tap_limit [expr {max($slew_target, [worst_slow_slew $tap_pins] + $::env(CLOCK_TAP_SLEW_RISE))}]
        }
        connect_pin $net $buffer_name/A
        set input $net
        foreach location [lmap place $locations { expr {$place eq "pin" ? $beside_pin : $beside_driver} }] {
            place_inst -name $buffer_name -location $location
            foreach cell $cells {
                replace_cell $buffer_name $cell
                estimate_parasitics -placement
                set arrival [clock_arrival [lindex $pins 0] func_fast]
                set slow [expr {$slow_floor eq "" ? 0 : [clock_arrival [lindex $pins 0] func_slow] - $slow_floor}]
                set score [expr {$slow < 0 ? 1e6 - $slow : abs($arrival - $target)}]
                if {$slew_target ne ""} {
                    set tap_pins [net_pins [$block findNet $net]]
                    set own_slew [worst_slow_slew [concat $buffer_name/A $buffer_name/Y $pins]]
                    set tap_slew [worst_slow_slew $tap_pins]
                    set slew [expr {max($own_slew, $tap_slew)}]
                    if {$own_slew > $slew_target || $tap_slew > $tap_limit} { set score [expr {$score + 1e4 + $slew}] }
                }
                if {$best eq "" || $score < [lindex $best 4]} {
                    set best [list $net $arrival $location $cell $score]
                }
            }
        }
    }
    lassign $best net arrival location cell score
    disconnect_pin $input $buffer_name/A
    connect_pin $net $buffer_name/A
    place_inst -name $buffer_name -location $location
    replace_cell $buffer_name $cell
    set_dont_touch [get_cells $buffer_name]
    return [list $net $arrival $cell]
}

# Read the slew target of the hung clock pins, empty where none is set
proc clock_slew_target {} {
    if {[info exists ::env(CLOCK_SLEW_TARGET)]} { return $::env(CLOCK_SLEW_TARGET) }
    return ""
}

# Worst rising or falling slew of some pins at the slow corner
proc worst_slow_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        foreach edge {rise fall} {
            set slew [get_property [get_pins $pin] slew_max_$edge]
            if {$slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

# Find the register clock pins below a clock net, through buffers and clock gates
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            lappend found {*}[registers_below [[$inst findITerm Y] getNet]]
        } elseif {[regexp {^ICG} $master]} {
            lappend found {*}[registers_below [[$inst findITerm GCLK] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend found [$inst getName]/CLK
        }
    }
    return $found
}

# Mean arrival of the registers below a clock gate
proc mean_below {gate {scene func_fast}} {
    set net [[[ord::get_db_block] findInst $gate] findITerm GCLK]
    set pins [registers_below [$net getNet]]
    if {![llength $pins]} { error "no register below $gate" }
    set total 0.0
    foreach pin $pins { set total [expr {$total + [clock_arrival $pin $scene]}] }
    expr {$total / [llength $pins]}
}

# Hang each gate that matches an entry (pattern:lead) on a buffer of its own, so that its registers
# lead the mean at FF by the entry's lead, and at SS by no more than PORT_CLOCK_SLOW_LEAD
proc hang_gates {entries prefix} {
    global mean slow_mean
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cells ""
    if {[info exists ::env(GATE_CLOCK_BUFFERS)]} { set cells $::env(GATE_CLOCK_BUFFERS) }
    set index 0
    foreach entry [regexp -all -inline {\S+} $entries] {
        regexp {^(.*):(-?[0-9.]+)$} $entry -> pattern lead
        foreach inst [$block getInsts] {
            if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
            set gate [$inst getName]
            set shift [expr {[mean_below $gate] - ($mean - $lead)}]
            set target [expr {[clock_arrival $gate/CLK func_fast] - $shift}]
            set slow_shift [expr {[mean_below $gate func_slow] - ($slow_mean - $::env(PORT_CLOCK_SLOW_LEAD))}]
            set slow_floor [expr {[clock_arrival $gate/CLK func_slow] - $slow_shift}]
            set box [$inst getBBox]
            set beside_pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            lassign [hang_clock_pins [list $gate/CLK] [branch_top [[$inst findITerm CLK] getNet]] $target \
                $beside_pin ${prefix}_buffer_$index ${prefix}_$index $slow_floor $cells] net arrival cell
            incr index
            puts [format "%s: clock from %s by %s, registers %.1f ps ahead of the mean at func_fast, %.1f ps at func_slow" \
                $gate $net $cell [expr {$mean - [mean_below $gate]}] [expr {$slow_mean - [mean_below $gate func_slow]}]]
        }
    }
}

# Size clock cells up their ladder until their output meets the slew target at SS: the clock gates
# where gates is 1, and the buffers whose names match a pattern
set clock_ladders [list [lmap cell {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} { string cat $cell _ASAP7_75t_L }] \
    $::env(CTS_BUFFERS)]
proc size_for_slew {gates pattern} {
    estimate_parasitics -placement
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
        if {$output eq "GCLK" && !$gates} continue
        if {$output eq "Y" && ![regexp $pattern $name]} continue
        foreach ladder $::clock_ladders {
            set step [lsearch $ladder $master]
            if {$step < 0} continue
            set net [[$inst findITerm $output] getNet]
            if {$net eq "NULL"} continue
            set pins [net_pins $net]
            while {$step < [llength $ladder] - 1 && [worst_slow_slew $pins] > [clock_slew_target]} {
                incr step
                set held [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                replace_cell $name [lindex $ladder $step]
                $inst setDoNotTouch $held
                estimate_parasitics -placement
                puts [format "%s: sized to %s for its output slew at SS" $name [lindex $ladder $step]]
            }
        }
    }
}

# Size the tree builder's buffers before any gate hangs, where a layout asks for it
# A gate hangs only on a tap whose net meets the slew target, so sizing first keeps open the taps that
# the sizing below would mend.
if {[clock_slew_target] ne "" && [info exists ::env(CLOCK_SIZE_FIRST)] && $::env(CLOCK_SIZE_FIRST) ne ""} {
    size_for_slew 0 {^clkbuf}
}

# Hang whole units first, where a layout asks for it, and take the mean again
set mean [mean_clock_arrival clk func_fast]
if {[info exists ::env(UNIT_CLOCK_GATES)] && $::env(UNIT_CLOCK_GATES) ne ""} {
    set slow_mean [mean_clock_arrival clk func_slow]
    hang_gates $::env(UNIT_CLOCK_GATES) unit_clock
    set mean [mean_clock_arrival clk func_fast]
}

# Hang each memory on a buffer of its own, fed from the branch net, with the planned lead over the
# mean register arrival at the fast corner
set target [expr {$mean - $::env(MEMORY_CLOCK_LEAD)}]
puts [format "memory clock target %.1f ps at func_fast" $target]
set halo [expr {round(($::env(MACRO_ROWS_HALO_X) + 1.0) * $dbu)}]
set index 0
dict for {name pins} $memories {
    set macro [$block findInst $name]

    # Find the place outside the halo beside the clock pin
    set pin_box [[$macro findITerm [lindex $pins 0 0]] getBBox]
    set macro_box [$macro getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? [$macro_box xMin] - $halo : [$macro_box xMax] + $halo}]
    set beside_pin [list [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]]

    set clock_pins [lmap pin $pins { string cat $name / [lindex $pin 0] }]
    lassign [hang_clock_pins $clock_pins [$block findNet [lindex $pins 0 1]] $target $beside_pin \
        memory_clock_buffer_$index memory_clock_$index] net arrival cell
    incr index
    puts [format "%s: clock from %s by %s, %.1f ps at func_fast, %.1f ps ahead of the mean" \
        $name $net $cell $arrival [expr {$mean - $arrival}]]
}

# Clock the port registers ahead of the mean, so that input hold is met from the mean arrival with
# fewer hold buffers. Each port gate moves, with the tree below it, to a buffer of its own.
# A lead grows from FF to SS, and the clocks check bounds it at SS, so no buffer may take the
# registers further ahead at SS than PORT_CLOCK_SLOW_LEAD.
set slow_mean [mean_clock_arrival clk func_slow]
hang_gates $::env(PORT_CLOCK_GATES) port_clock

# Clock the registers that take the port registers' data just ahead of them, where a layout asks for it
# Their gates hang deep in their unit's tree, so the short paths from the port registers would need hold
# buffers. Each group of their clock gates moves to a buffer of its own, fed higher in the same gated branch.
if {[info exists ::env(CAPTURE_CLOCK_REGISTERS)] && $::env(CAPTURE_CLOCK_REGISTERS) ne ""} {
    set pattern $::env(CAPTURE_CLOCK_REGISTERS)

    # Take the target from the port registers' mean arrival
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp $::env(CAPTURE_CLOCK_REFERENCE) [string map {\\ {}} [$inst getName]]]} continue
        foreach pin [registers_below [[$inst findITerm GCLK] getNet]] {
            set total [expr {$total + [clock_arrival $pin func_fast]}]
            incr count
        }
    }
    if {!$count} { error "no port register below $::env(CAPTURE_CLOCK_REFERENCE)" }
    set target [expr {$total / $count - $::env(CAPTURE_CLOCK_LEAD)}]
    puts [format "capture clock target %.1f ps at func_fast, %s ps ahead of %d port registers" \
        $target $::env(CAPTURE_CLOCK_LEAD) $count]

    # Collect the clock gates whose registers all match, by the top net of their branch
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set registers [registers_below [[$inst findITerm GCLK] getNet]]
        if {![llength $registers]} continue
        set matched 1
        foreach pin $registers {
            if {![regexp $pattern [string map {\\ {}} $pin]]} { set matched 0; break }
        }
        if {!$matched} continue
        set box [$inst getBBox]
        set top [[branch_top [[$inst findITerm CLK] getNet]] getName]
        dict lappend gates $top [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Hang the gates in groups along the rows, one buffer each at the group's centre or beside its tap
    # The buffer may stand at the tap's driver, so that a long wire to the group hangs on a net of its own
    # rather than on a tree net, where it slowed the tree's other loads past the slew bar.
    set index 0
    dict for {top members} $gates {
        set members [lsort -integer -index 1 $members]
        for {set first 0} {$first < [llength $members]} {incr first $::env(CAPTURE_CLOCK_GROUP)} {
            set group [lrange $members $first [expr {$first + $::env(CAPTURE_CLOCK_GROUP) - 1}]]
            set x 0.0
            set y 0.0
            foreach member $group {
                set x [expr {$x + [lindex $member 1]}]
                set y [expr {$y + [lindex $member 2]}]
            }
            set centre [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
            set pins [lmap member $group { string cat [lindex $member 0] /CLK }]

            # Aim the gates' clock pins ahead of the target by the delay from them to their registers
            set offset 0.0
            foreach member $group {
                set offset [expr {$offset + [mean_below [lindex $member 0]] - [clock_arrival [lindex $member 0]/CLK func_fast]}]
            }
            set offset [expr {$offset / [llength $group]}]
            lassign [hang_clock_pins $pins [$block findNet $top] [expr {$target - $offset}] $centre capture_clock_buffer_$index \
                capture_clock_$index "" $::env(CAPTURE_CLOCK_BUFFERS) 6] net arrival cell
            set registers 0.0
            foreach member $group { set registers [expr {$registers + [mean_below [lindex $member 0]]}] }
            puts [format "capture group %d: %d gates from %s by %s, registers at %.1f ps at func_fast" $index \
                [llength $group] $net $cell [expr {$registers / [llength $group]}]]
            incr index
        }
    }
}

# Take out the tree's buffers that drive nothing, from the leaves up, where a layout asks for it
# Hanging the gates and the memories leaves some leaf buffers of the tree with no load, and each
# still switches with the clock.
if {[info exists ::env(CLOCK_TREE_PRUNE)] && $::env(CLOCK_TREE_PRUNE) ne ""} {
    set removed {}
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf* [$inst getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            set name [$inst getName]
            delete_instance $name
            if {$net ne "NULL"} { delete_net [$net getName] }
            lappend removed $name
            set found 1
        }
    }
    puts "took out [llength $removed] clock buffers that drove nothing: [join $removed]"
}

# Size up the tree's buffers and gates whose output misses the slew target at SS, where one is set
# The tree builder sizes by its own wire estimate, and the hung buffers load the nets that feed them.
if {[clock_slew_target] ne ""} {
    size_for_slew 1 {^(clkbuf|(memory|port|capture|unit)_clock_buffer)}

    # Drive the loads of a clock gate that still misses the target at the top of its ladder from a
    # buffer beside it, of the smallest tree size that meets the target
    # The tree builder can leave a gate driving leaf buffers in clusters far apart, beyond what the
    # largest gate drives within the target.
    set top_gate [lindex $::clock_ladders 0 end]
    set index 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $top_gate} continue
        set gate [$inst getName]
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set loads [net_pins $net 1]
        if {[worst_slow_slew [concat $gate/GCLK $loads]] <= [clock_slew_target]} continue
        set buffer_name gate_clock_buffer_$index
        set net_name gate_clock_$index
        incr index
        make_instance $buffer_name [lindex $::env(CTS_BUFFERS) 0]
        make_net $net_name
        connect_pin $net_name $buffer_name/Y
        foreach pin $loads {
            [$block findITerm $pin] disconnect
            connect_pin $net_name $pin
        }
        [$block findNet $net_name] setSigType CLOCK
        connect_pin [$net getName] $buffer_name/A
        set box [$inst getBBox]
        place_inst -name $buffer_name -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        foreach cell $::env(CTS_BUFFERS) {
            replace_cell $buffer_name $cell
            estimate_parasitics -placement
            set slew [worst_slow_slew [concat $gate/GCLK $buffer_name/A $buffer_name/Y $loads]]
            if {$slew <= [clock_slew_target]} break
        }
        set_dont_touch [get_cells $buffer_name]
        puts [format "%s: %d loads moved to %s, a %s, %.1f ps at SS" $gate [llength $loads] $buffer_name $cell $slew]
    }
}

# Legalize the new buffers
detailed_placement
estimate_parasitics -placement

# Repair slew and load, then setup and hold in both modes at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Repair hold with delay cells, which the cell bars keep out of every other repair for their weak drive
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(HOLD_DELAY_CELLS)

# Legalize and check
detailed_placement
check_placement -verbose
check_columns
global_connect
check_supplies

# Report
estimate_parasitics -placement
report_scenes 6_cts
report_memory_clocks 6_cts
report_clock_skew
report_clock_latency -scenes func_fast
report_design_area
check_constraints [unloaded_inputs]
save_stage 6_cts
