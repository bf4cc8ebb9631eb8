# Hand-off constraints of clid for one mode

set mode $::env(HANDOFF_MODE)
set sdc [dict get [dict create func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SHIFT_SDC)] $mode]

# Read the routed database with both corners
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
foreach library $::env(FAST_LIB_FILES) {
    if {$library ni $::env(LIB_FILES)} { read_liberty $library }
}
read_db $::env(LAYOUT_DIR)/final.odb

# Time the slow corner with max RC and the fast one with min RC
read_spef -name max $::env(HANDOFF_DIR)/clid_max.spef
read_spef -name min $::env(HANDOFF_DIR)/clid_min.spef
set_mode $mode
define_scene slow -mode $mode -liberty $::env(LIB_FILES) -spef max
define_scene fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef min

# Read the mode behind the tree, so that each port budget counts from the register
# nearest the mean clock arrival at both corners
set ::clock_tree_built 1
read_sdc $sdc
read_spef -name max $::env(HANDOFF_DIR)/clid_max.spef
read_spef -name min $::env(HANDOFF_DIR)/clid_min.spef
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format end
    report_checks -path_delay min -scenes $scene -format end
}

# Write the constraints as the timer holds them, so that they read without the sign-off procedures
write_sdc -digits 6 $::env(HANDOFF_DIR)/clid_$mode.sdc
