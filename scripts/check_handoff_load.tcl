# Settings and reading for the hand-off checks

# Read an environment variable that the make include sets
proc handoff_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff: FAIL $name is not set; run the check through make"
        exit 1
    }
    return $::env($name)
}

# Stop with a FAIL line
proc handoff_fail {check message} {
    puts "$check: FAIL $message"
    exit 1
}

# Print the first failures of a check, and stop with their count if there are any
proc handoff_fail_on {check failures summary} {
    foreach failure [lrange $failures 0 19] {
        puts "$check: $failure"
    }
    if {[llength $failures]} {
        handoff_fail $check "[llength $failures] $summary"
    }
}

# Name a file that must exist
proc handoff_input {check path} {
    if {![file exists $path]} {
        handoff_fail $check "no $path"
    }
    return $path
}

# Run a command in the caller's scope and return what it prints, failing on an error
proc handoff_capture {check command} {
    sta::redirect_string_begin
    set failed [catch { uplevel 1 $command } message]
    set text [sta::redirect_string_end]
    if {$failed} {
        puts $text
        handoff_fail $check $message
    }
    return $text
}

# Read the kit and macro Liberty of one corner, ss or ff
# With open gates, the clock gates' falling arcs lose their condition on ENA and SE, as in
# sign-off, because the timer passes no clock through a gate whose SE is held at 1.
proc handoff_read_liberty {check corner {open_gates 0}} {
    set names {ss LIB_FILES ff FAST_LIB_FILES}
    if {![dict exists $names $corner]} {
        handoff_fail $check "unknown corner $corner"
    }
    set copies 0
    foreach library [handoff_setting [dict get $names $corner]] {
        set file [open [handoff_input $check $library] rb]
        if {$open_gates && [string match *SEQ* [file tail $library]]} {
            if {[string match *.gz $library]} { zlib push gunzip $file }
            set text [read $file]
            close $file
            set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
            set library [handoff_setting HANDOFF_WORK]/liberty.[pid]/[file rootname [file tail $library]].lib
            file mkdir [file dirname $library]
            set file [open $library w]
            puts -nonewline $file $text
            incr copies $count
        }
        close $file
        read_liberty $library
    }
    if {$copies} {
        file delete -force [handoff_setting HANDOFF_WORK]/liberty.[pid]
    }
    set note [expr {$open_gates ? ", $copies gate conditions removed" : ""}]
    puts "$check: read the $corner Liberty of the kit and the macros$note"
}

# Read a netlist and link it, failing on any cell that no Liberty holds but the physical ones named
# The kit has no Liberty of taps and fill, so those link as empty boxes.
proc handoff_link {check netlist top {physical {}}} {
    read_verilog [handoff_input $check $netlist]
    set messages [handoff_capture $check [list link_design $top]]
    set boxes 0
    set missing {}
    foreach line [split $messages \n] {
        if {[regexp {module (\S+) not found} $line -> module]} {
            if {$module in $physical} {
                incr boxes
            } else {
                lappend missing $module
            }
        } elseif {[regexp -nocase {error|not found} $line]} {
            lappend missing $line
        }
    }
    if {[llength $missing]} {
        puts [join [lrange [lsort -unique $missing] 0 9] \n]
        handoff_fail $check "$netlist has [llength $missing] cells that no Liberty holds"
    }
    puts "$check: linked $netlist, $boxes physical-only masters as empty boxes"
    return $boxes
}

# Read the design's signal ports and their directions from the design facts
proc handoff_design_ports {check} {
    set path [handoff_input $check [handoff_setting HANDOFF_DESIGN]]
    set file [open $path]
    set ports {}
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "port"} { dict set ports [lindex $fields 1] [lindex $fields 2] }
    }
    close $file
    if {![dict size $ports]} {
        handoff_fail $check "$path lists no ports"
    }
    return $ports
}

# List the ports of the linked netlist with their directions
proc handoff_netlist_ports {} {
    set ports {}
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] [get_property $port direction]
    }
    return $ports
}

# Compare ports with the design's, by name and direction, and return the differences
proc handoff_compare_ports {design view} {
    set differences {}
    dict for {name direction} $design {
        if {![dict exists $view $name]} {
            lappend differences "port $name is missing"
        } elseif {[dict get $view $name] ne $direction} {
            lappend differences "port $name is [dict get $view $name], the design's $direction"
        }
    }
    dict for {name direction} $view {
        if {![dict exists $design $name]} { lappend differences "port $name is no port of the design" }
    }
    return $differences
}

# Count the pins on the net that a port or an instance pin drives
proc handoff_net_loads {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
        set net [get_nets -quiet -of_objects $pins]
        if {![llength $net] || $net eq "NULL"} {
            return 0
        }
        return [expr {max(0, [llength [get_pins -quiet -of_objects $net]] - 1)}]
    }
    return [expr {max(0, [llength [get_fanout -from [get_ports $name] -pin_levels 1 -flat]] - 1)}]
}

# Shorten a list of port names to one entry for each bus
proc handoff_bus_names {names} {
    set buses {}
    foreach name [lsort -dictionary $names] {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base $index
        } else {
            dict set buses $name {}
        }
    }
    set shown {}
    dict for {base indices} $buses {
        if {![llength $indices]} {
            lappend shown $base
        } elseif {[llength $indices] == 1} {
            lappend shown "$base\[$indices\]"
        } else {
            set sorted [lsort -integer $indices]
            lappend shown "$base\[[lindex $sorted 0]..[lindex $sorted end]\] ([llength $sorted])"
        }
    }
    return [join $shown ", "]
}
