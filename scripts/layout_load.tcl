# Layout loading for the own checks

# Read an environment variable that the make include sets
proc own_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set; run the check through make"
        exit 1
    }
    return $::env($name)
}

# Stop with a FAIL line
proc own_fail {check message} {
    puts "$check: FAIL $message"
    exit 1
}

# Read the cell and macro Liberty of one corner: slow, typical or fast
# Every Vt is read, whatever the flow uses now, and the other corners swap the slow list's corner name.
proc own_read_liberty {corner} {
    set names {slow SS typical TT fast FF}
    if {![dict exists $names $corner]} {
        own_fail liberty "unknown corner $corner"
    }
    foreach lib [own_setting OWN_LIB_FILES] {
        set file [string map [list _SS_ _[dict get $names $corner]_] $lib]
        if {![file exists $file]} {
            own_fail liberty "no $corner Liberty $file"
        }
        read_liberty $file
    }
    puts "read the $corner Liberty"
}

# Load a stage: a database, a DEF or a Verilog netlist
proc own_load_stage {path} {
    if {![file exists $path]} {
        own_fail stage "no stage $path"
    }
    set kind [file extension $path]
    if {$kind ni {.odb .def .v}} {
        own_fail stage "$path is no .odb, .def or .v"
    }
    if {$kind ne ".odb"} {
        foreach lef [own_setting OWN_LEF_FILES] {
            read_lef $lef
        }
    }
    switch -- $kind {
        .odb {
            read_db $path
        }
        .def {
            read_def $path
        }
        .v {
            read_verilog $path
            link_design clid
        }
    }
    puts "loaded $path"
}

# Give the nets parasitics: the stage's own SPEF, else extracted when routed, estimated when placed
proc own_parasitics {} {
    if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
        if {![file exists $::env(OWN_SPEF)]} {
            own_fail parasitics "no SPEF $::env(OWN_SPEF)"
        }
        read_spef $::env(OWN_SPEF)
        puts "parasitics read from $::env(OWN_SPEF)"
        return spef
    }
    set block [ord::get_db_block]
    set routed 0
    set placed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            set placed 1
            break
        }
    }
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [own_setting PLATFORM_DIR]/rcx_patterns.rules
        puts "parasitics extracted from the routed wires"
        return extracted
    }
    if {$placed} {
        source [own_setting SET_RC_TCL]
        set_layer_rc -layer M8 -resistance 8.4e-3
        set_layer_rc -layer M9 -resistance 8.9e-3
        estimate_parasitics -placement
        puts "parasitics estimated from the placement"
        return estimated
    }
    puts "no placement: pin loads only"
    return none
}
