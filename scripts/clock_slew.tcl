# Clock-pin slew against the SDC's clock-path limits and a bar on registers' clock pins, one mode and corner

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
# The timer counts a memory among the registers by its clocked checks. The bar holds at the clock pins of
# the flip-flops and latches alone, as the specification states it, so a memory's pins are kept off it.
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

# Collect the registers' clock pins, and read the bar
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {![memory_pin $pin]} {
        dict set register_pins [get_full_name $pin] 1
    }
}
set bar ""
if {[info exists ::env(OWN_SLEW_BAR)] && $::env(OWN_SLEW_BAR) ne ""} {
    set bar $::env(OWN_SLEW_BAR)
    puts "clock_slew: bar $bar on the clock pins of [dict size $register_pins] registers"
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
    puts $file "limit\tregisters\trise fall\t$bar"
}
set pins 0
set over 0
set worst 0.0
set worst_pin ""
set registers 0
set worst_register 0.0
set worst_register_pin ""
set macros 0
set worst_macro 0.0
set worst_macro_pin ""
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    incr pins
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] { get_property $clock full_name }]
    set register [dict exists $register_pins $name]
    incr registers $register
    set macro [memory_pin $pin]
    incr macros $macro
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin "$name $edge"
        }
        if {$macro && $slew > $worst_macro} {
            set worst_macro $slew
            set worst_macro_pin "$name $edge"
        }
        if {$register} {
            if {$slew > $worst_register} {
                set worst_register $slew
                set worst_register_pin "$name $edge"
            }
            if {$bar ne "" && $slew > $bar} {
                incr over
                if {$over <= 10} {
                    puts [format "clock_slew: register clock pin %s %s slew %.1f over the bar %s" $name $edge $slew $bar]
                }
                puts $file [format "violation\t%s\t%s\t%.2f\t%s\tregisters" $name $edge $slew $bar]
            }
        }
        foreach limit $::limits {
            lassign $limit clock edges value
            if {$edge ni $edges || ($clock ne "*" && $clock ni $clocks)} continue
            if {$slew > $value} {
                incr over
                if {$over <= 10} {
                    puts [format "clock_slew: %s %s slew %.1f over the limit %s of clock %s" $name $edge $slew $value $clock]
                }
                puts $file [format "violation\t%s\t%s\t%.2f\t%s\t%s" $name $edge $slew $value $clock]
            }
        }
    }
}
puts $file "clock_pins\t$pins"
puts $file [format "worst_slew\t%.2f\t%s" $worst $worst_pin]
puts $file "register_clock_pins\t$registers"
puts $file "register_clock_pins_unclocked\t[expr {[dict size $register_pins] - $registers}]"
puts $file [format "worst_register_slew\t%.2f\t%s" $worst_register $worst_register_pin]
puts $file "macro_clock_pins\t$macros"
puts $file [format "worst_macro_slew\t%.2f\t%s" $worst_macro $worst_macro_pin]
puts $file "over\t$over"
close $file
puts [format "clock_slew: %d clock pins, worst slew %.1f at %s; %d register clock pins, worst slew %.1f at %s;\
    %d memory clock pins, worst slew %.1f at %s; %d over a limit" $pins $worst $worst_pin $registers $worst_register \
    $worst_register_pin $macros $worst_macro $worst_macro_pin $over]
