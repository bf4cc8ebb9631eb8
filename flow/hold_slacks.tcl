# Hold slack of every near end, by parasitics source

source flow/stage.tcl
set source $::env(HOLD_SLACKS_SOURCE)
load_stage [expr {$source in {placement global_route} ? "7_groute" : "final"}]

# Take the parasitics from the source
switch $source {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
            $::env(ROUTING_LAYER_ADJUSTMENT)
        global_route
        estimate_parasitics -global_routing
    }
    flow {
        read_wires $::env(LAYOUT_DIR)/final.spef
    }
    signoff {
        read_wires $::env(HOLD_SLACKS_SPEF)
    }
    default {
        error "unknown parasitics source $source"
    }
}

# Write the hold slack at FF of each end within 30 ps of failing
set path $::env(LAYOUT_DIR)/reports/hold_slacks_$source.tsv
set file [open $path w]
set count 0
foreach found [find_timing_paths -path_delay min -scenes func_fast -slack_max 30 -group_path_count 1000000 \
        -endpoint_path_count 1] {
    puts $file "[get_full_name [get_property $found endpoint]]\t[get_property $found slack]"
    incr count
}
close $file
puts "hold_slacks: $count ends from $source into $path"
