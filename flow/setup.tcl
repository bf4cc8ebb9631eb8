# Layout setup for clid

set_thread_count $::env(NUM_CORES)

# Read technology and cells
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Load the previous stage, or the netlist, with wire parasitics
proc load_design {stage} {
    if {$stage eq ""} {
        read_verilog $::env(LAYOUT_NETLIST)
        link_design clid
    } else {
        read_db $::env(LAYOUT_DIR)/$stage.odb
    }
    source $::env(SET_RC_TCL)

    # Give M8 and M9 the extraction rules' resistance, which the platform leaves out
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    puts "loaded [expr {$stage eq {} ? $::env(LAYOUT_NETLIST) : $stage}]"
}

# Read constraints, failing on any that match nothing
proc read_constraints {} {
    with_output_to_variable messages { read_sdc $::env(LAYOUT_SDC) }
    puts -nonewline $messages
    set unmatched [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} $messages]
    if {[llength $unmatched]} {
        error "constraints in $::env(LAYOUT_SDC) match nothing:\n[join $unmatched \n]"
    }
}

# Fail on unconstrained endpoints and unclocked registers
# Before the chains are stitched, the open scan inputs of the flops may be excused. The spare
# flops are always excused, because their clock pins are tied low.
proc check_constraints {{excused {}}} {
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock }
    set untimed 0
    set listed 0
    foreach line [split $report \n] {
        if {[regexp {^Warning: There (is|are) [0-9]+ (unconstrained endpoints?|unclocked register)} $line]} {
            puts $line
            set listed 1
        } elseif {$listed && [regexp {^  (\S.*)$} $line -> pin]} {
            if {$excused ne {} && [regexp $excused $pin]} continue
            if {[regexp {^spare_[0-9]+_[^/]+/CLK$} $pin]} continue
            if {$untimed < 10} { puts "untimed $pin" }
            incr untimed
        }
    }
    if {$untimed} {
        error "constraints leave $untimed endpoints or register clocks untimed"
    }
    puts "every endpoint constrained"
}

# Check that every supply pin is on its net
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                if {$open < 10} { puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not on VDD or VSS"
    }
    puts "every supply pin connected"
}

# Find the macros of one master, ordered by the first of the name patterns that each matches
proc find_macros {master {patterns {}}} {
    set keyed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set rank [llength $patterns]
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]]} { set rank [lsearch $patterns $pattern]; break }
        }
        lappend keyed [list $rank [$inst getName] $inst]
    }
    if {[llength $keyed] == 0} {
        error "the netlist holds no $master"
    }
    lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] { lindex $entry 2 }
}

# Save a stage as database and DEF
proc save_stage {stage} {
    write_db $::env(LAYOUT_DIR)/$stage.odb
    write_def $::env(LAYOUT_DIR)/$stage.def
    puts "saved $stage"
}
