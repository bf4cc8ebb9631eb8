# Clock-tree slew at one mode and corner

source [file join [file dirname [info script]] layout_load.tcl]

set stage [own_setting OWN_STAGE]
set sdc [own_setting OWN_SDC]
set mode [own_setting OWN_MODE]
set corner [own_setting OWN_CORNER]
set out [own_setting OWN_OUT]
puts "clock_slew: mode $mode ($sdc), corner $corner, stage $stage"

own_read_liberty $corner
own_load_stage $stage

# Record every slew limit that the SDC sets, as the timer receives it
# Variables and object lists in the SDC are resolved by then, so no text has to be parsed.
rename set_max_transition own_set_max_transition
set ::limits {}
proc set_max_transition {args} {
    set value ""
    set kind both
    set edges {rise fall}
    set clocks {}
    set others 0
    foreach word $args {
        switch -- $word {
            -clock_path { set kind clock }
            -data_path { set kind data }
            -rise { set edges rise }
            -fall { set edges fall }
            default {
                if {$value eq ""} {
                    set value $word
                    continue
                }
                foreach object $word {
                    if {[string match *Clock* $object]} {
                        lappend clocks [get_property $object full_name]
                    } else {
                        incr others
                    }
                }
            }
        }
    }
    if {$kind ne "data" && [llength $clocks]} {
        foreach clock $clocks {
            lappend ::limits [list $clock $edges $value]
        }
    }
    if {$kind eq "clock" && $others} {
        puts "clock_slew: a -clock_path limit of $value names objects other than clocks"
        lappend ::limits [list * $edges $value]
    }
    own_set_max_transition {*}$args
}

# Read the mode's constraints with the tree's clocks propagated
set ::clock_tree_built 1
read_sdc $sdc
set parasitics [own_parasitics]

# Tell the memories' pins apart by their masters
# The timer counts a memory among the registers by its clocked checks, so the memories are found by
# their masters (blocks) and kept out of the registers' figures.
set ::block_masters {}
proc memory_pin {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    set cell [get_property [$pin instance] ref_name]
    if {![dict exists $::block_masters $cell]} {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            puts "clock_slew: no cell master $cell for [get_full_name $pin]"
            exit 1
        }
        dict set ::block_masters $cell [$master isBlock]
    }
    dict get $::block_masters $cell
}

# Collect the registers' clock pins
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {![memory_pin $pin]} {
        dict set register_pins [get_full_name $pin] 1
    }
}

# Sort the clock-tree pins by class
set clock_pins {}
set memory_pins {}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set name [get_full_name $pin]
    if {[memory_pin $pin]} {
        set class memory
        lappend memory_pins $pin
    } elseif {[dict exists $register_pins $name]} {
        set class register
    } else {
        set class tree
    }
    lappend clock_pins [list $pin $name $class]
}

# Mark the memories' clock nets: each memory clock pin and the output that drives it
set memory_net {}
foreach pin $memory_pins {
    dict set memory_net [get_full_name $pin] 1
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set memory_net [get_full_name $driver] 1
    }
}

# Read the bar
set bar ""
if {[info exists ::env(OWN_SLEW_BAR)] && $::env(OWN_SLEW_BAR) ne ""} {
    set bar $::env(OWN_SLEW_BAR)
    puts "clock_slew: bar $bar on [llength $clock_pins] clock-tree pins, [llength $memory_pins] of them memory clock pins"
}

# Measure every pin of every clock network
file mkdir [file dirname $out]
set file [open $out w]
puts $file "mode\t$mode"
puts $file "corner\t$corner"
puts $file "parasitics\t$parasitics"
foreach limit $::limits {
    lassign $limit clock edges value
    puts "clock_slew: limit $value on $edges edges of clock $clock"
    puts $file "limit\t$clock\t$edges\t$value"
}
if {$bar ne ""} {
    puts $file "limit\tbar\trise fall\t$bar"
}
foreach class {all tree register memory} {
    set count($class) 0
    set worst($class) 0.0
    set worst_pin($class) ""
}
set over_limit 0
foreach entry $clock_pins {
    lassign $entry pin name class
    incr count(all)
    incr count($class)
    set clocks [lmap clock [get_property $pin clocks] { get_property $clock full_name }]
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        foreach group [list all $class] {
            if {$slew > $worst($group)} {
                set worst($group) $slew
                set worst_pin($group) "$name $edge"
            }
        }
        if {[dict exists $memory_net $name]} {
            puts $file [format "memory_net\t%s\t%s\t%.2f\t%s" $name $edge $slew $class]
        }
        if {$bar ne "" && $slew > $bar} {
            puts $file [format "bar\t%s\t%s\t%.2f\t%s\t%d" $name $edge $slew $class [dict exists $memory_net $name]]
        }
        foreach limit $::limits {
            lassign $limit clock edges value
            if {$edge ni $edges || ($clock ne "*" && $clock ni $clocks)} continue
            if {$slew > $value} {
                incr over_limit
                if {$over_limit <= 10} {
                    puts [format "clock_slew: %s %s slew %.1f over the limit %s of clock %s" $name $edge $slew $value $clock]
                }
                puts $file [format "violation\t%s\t%s\t%.2f\t%s\t%s" $name $edge $slew $value $clock]
            }
        }
    }
}

# Write the worst slew of each class
puts $file "clock_pins\t$count(all)"
puts $file [format "worst_slew\t%.2f\t%s" $worst(all) $worst_pin(all)]
puts $file "tree_cell_pins\t$count(tree)"
puts $file [format "worst_tree_slew\t%.2f\t%s" $worst(tree) $worst_pin(tree)]
puts $file "register_clock_pins\t$count(register)"
puts $file "register_clock_pins_unclocked\t[expr {[dict size $register_pins] - $count(register)}]"
puts $file [format "worst_register_slew\t%.2f\t%s" $worst(register) $worst_pin(register)]
puts $file "memory_clock_pins\t$count(memory)"
puts $file [format "worst_memory_slew\t%.2f\t%s" $worst(memory) $worst_pin(memory)]
puts $file "memory_net_pins\t[dict size $memory_net]"
puts $file "over_limit\t$over_limit"
close $file
puts [format "clock_slew: %d clock pins, worst slew %.1f at %s; %d tree cell pins, worst %.1f at %s;\
    %d register clock pins, worst %.1f at %s; %d memory clock pins, worst %.1f at %s" \
    $count(all) $worst(all) $worst_pin(all) $count(tree) $worst(tree) $worst_pin(tree) \
    $count(register) $worst(register) $worst_pin(register) $count(memory) $worst(memory) $worst_pin(memory)]
