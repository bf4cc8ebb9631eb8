# Hand-off timing model of clid at one corner

# Pick the corner's libraries and parasitics
# Each corner gets a session of its own, because with several corners loaded the fast
# model takes the slow clock-to-output and hides hold.
set corner $::env(HANDOFF_CORNER)
if {$corner eq "ss"} {
    set libraries $::env(LIB_FILES)
    set spef $::env(HANDOFF_DIR)/clid_max.spef
} elseif {$corner eq "ff"} {
    set libraries $::env(FAST_LIB_FILES)
    set spef $::env(HANDOFF_DIR)/clid_min.spef
} else {
    error "HANDOFF_CORNER is $corner, not ss or ff"
}

# Read the routed database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(LAYOUT_DIR)/final.odb
read_spef $spef

# Read mode func without driving cells
# The parasitics are read again behind the constraints, as sign-off does, so that no net
# keeps a model reduced before the loads were set.
set ::clock_tree_built 1
set ::clid_skip_driving_cell 1
read_sdc $::env(LAYOUT_SDC)
read_spef $spef
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Write the model and the constraints that it was written from
write_timing_model -library_name clid_$corner -cell_name clid $::env(HANDOFF_DIR)/clid_$corner.lib
write_sdc -digits 6 $::env(HANDOFF_WORK)/model_$corner.sdc
