# Hold buffer classes of clid

source flow/stage.tcl
set stage $::env(HOLD_REPORT_STAGE)
load_stage $stage
read_wires $::env(LAYOUT_DIR)/$stage.spef
set block [ord::get_db_block]

# Class each hold buffer by its worst hold path in each scene
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port] && [get_name $start] eq $::env(SCAN_ENABLE_PORT)} {
        return "scan enable"
    }
    if {[get_property $start is_port] && [get_property $start direction] eq "input"} {
        return "input port"
    }
    if {[get_property $end is_port]} {
        return "output port"
    }
    set master [[[ord::get_db_block] findInst [get_full_name [get_property $end instance]]] getMaster]
    if {[$master isBlock]} {
        return "memory pin"
    }
    if {[get_property $end name] eq "SI"} {
        return "scan shift"
    }
    return "[get_name [get_property $path endpoint_clock]] logic"
}

set started [clock seconds]
set path $::env(LAYOUT_DIR)/reports/${stage}_hold_buffers.tsv
set file [open $path w]
puts $file [join [concat buffer class endpoint $::scenes] \t]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} continue
    set class ""
    set worst ""
    set slacks {}
    foreach scene $::scenes {
        set found ""
        foreach candidate [find_timing_paths -path_delay min -scenes $scene -through [get_pins $name/Y]] {
            if {$found eq "" || [get_property $candidate slack] < [get_property $found slack]} {
                set found $candidate
            }
        }
        if {$found eq ""} {
            lappend slacks -
            continue
        }
        set slack [get_property $found slack]
        lappend slacks [format %.2f $slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set class [path_class $found]
            set endpoint [get_full_name [get_property $found endpoint]]
        }
    }
    if {$class eq ""} {
        error "hold buffer $name lies on no timed path"
    }
    puts $file [join [concat $name [list $class] $endpoint $slacks] \t]
    incr count
}
close $file
puts "$stage: wrote $count hold buffers to $path in [expr {[clock seconds] - $started}] s"
