# Clock-pin slew against the SDC's clock-path limits, one mode and corner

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
set pins 0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    incr pins
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] { get_property $clock full_name }]
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin "$name $edge"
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
puts $file "over\t$over"
close $file
puts [format "clock_slew: %d clock pins, worst slew %.1f at %s, %d over a limit" $pins $worst $worst_pin $over]
