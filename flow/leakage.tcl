# Leakage of a clid stage at SS, TT and FF

source flow/stage.tcl
set stage $::env(LEAKAGE_STAGE)

# Read the typical corner beside the slow and fast ones
foreach library $::env(TYPICAL_LIB_FILES) {
    if {$library ni [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)]} { read_liberty $library }
}

# Load the stage with one scene for each corner
load_design $stage
read_sdc -mode func $::env(LAYOUT_SDC)
define_scene slow -mode func -liberty $::env(LIB_FILES)
define_scene typical -mode func -liberty $::env(TYPICAL_LIB_FILES)
define_scene fast -mode func -liberty $::env(FAST_LIB_FILES)
set_mode func

# Sum the leakage of the cells and of the macros at each corner, in mW
foreach scene {slow typical fast} corner {SS TT FF} {
    with_output_to_variable text { report_power -scene $scene -digits 4 }
    set cells 0.0
    set macros 0.0
    set groups 0
    foreach {-> group value} [regexp -all -inline -line {^(Sequential|Combinational|Clock|Macro)\s+\S+\s+\S+\s+(\S+)} $text] {
        if {$group eq "Macro"} {
            set macros [expr {$macros + 1e3 * $value}]
        } else {
            set cells [expr {$cells + 1e3 * $value}]
        }
        incr groups
    }
    if {$groups != 4} {
        error "the power report of $stage at $corner has $groups of its four groups"
    }
    puts [format "leakage: %-7s %s %8.4f mW in cells, %8.4f mW in macros" $stage $corner $cells $macros]
}

# Count the cells by Vt
set counts [count_flavours]
set logic [tcl::mathop::+ {*}[dict values $counts]]
foreach flavour {SL L R} {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    puts [format "leakage: %-7s %6d %-2s cells, %4.1f%%" $stage $count $flavour [expr {100.0 * $count / $logic}]]
}
