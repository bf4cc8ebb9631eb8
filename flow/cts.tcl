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
proc hang_clock_pins {pins branch target beside_pin buffer_name net_name {slow_floor ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lassign $beside_pin x y
    make_instance $buffer_name [lindex $::env(MEMORY_CLOCK_BUFFERS) 0]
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
        set box [[$block findInst [file dirname $driver]] getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {(abs($driver_x - $x * $dbu) + abs($driver_y - $y * $dbu)) / double($dbu)}]
        set foretold [expr {[clock_arrival $driver func_fast] + 20 + 0.35 * $distance}]
        set beside_driver [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
        lappend ranked [list [expr {abs($foretold - $target)}] [$net getName] $beside_driver]
    }

    # Try the best ten, the buffer at either end and in each size, and keep the nearest to the target
    set best ""
    set input ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 9] {
        lassign $entry score net beside_driver
        if {$input ne ""} { disconnect_pin $input $buffer_name/A }
        connect_pin $net $buffer_name/A
        set input $net
        foreach location [list $beside_pin $beside_driver] {
            place_inst -name $buffer_name -location $location
            foreach cell $::env(MEMORY_CLOCK_BUFFERS) {
                replace_cell $buffer_name $cell
                estimate_parasitics -placement
                set arrival [clock_arrival [lindex $pins 0] func_fast]
                set slow [expr {$slow_floor eq "" ? 0 : [clock_arrival [lindex $pins 0] func_slow] - $slow_floor}]
                set score [expr {$slow < 0 ? 1e6 - $slow : abs($arrival - $target)}]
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

# Hang each memory on a buffer of its own, fed from the branch net, with the planned lead over the
# mean register arrival at the fast corner
set mean [mean_clock_arrival clk func_fast]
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
set index 0
foreach entry [regexp -all -inline {\S+} $::env(PORT_CLOCK_GATES)] {
    regexp {^(.*):([0-9.]+)$} $entry -> pattern lead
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
            $beside_pin port_clock_buffer_$index port_clock_$index $slow_floor] net arrival cell
        incr index
        puts [format "%s: clock from %s by %s, registers %.1f ps ahead of the mean at func_fast, %.1f ps at func_slow" \
            $gate $net $cell [expr {$mean - [mean_below $gate]}] [expr {$slow_mean - [mean_below $gate func_slow]}]]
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
