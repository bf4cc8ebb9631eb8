# Hand-off parasitics of clid

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DIR)/final.def

# Give the cut layers the platform's via resistance, as sign-off does
# The platform states it in kohm for the timer, and the database takes ohms.
set file [open $::env(SET_RC_TCL)]
set settings [read $file]
close $file
foreach {line layer resistance} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $resistance}]
    puts [format "via %s %.1f ohms" $layer [expr {1000.0 * $resistance}]]
}

# Check that the rules hold one model, which then stands for both max and min RC
set file [open $::env(RCX_RULES)]
set rules [read $file 100000]
close $file
if {![regexp -line {^DensityRate\s+(\d+)} $rules -> models] || $models != 1} {
    error "$::env(RCX_RULES) does not hold exactly one model, so max and min RC need their own extraction"
}

# Extract the routed wires and write them for both RC corners
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_DIR)/clid_max.spef
file copy -force $::env(HANDOFF_DIR)/clid_max.spef $::env(HANDOFF_DIR)/clid_min.spef
puts "wrote clid_max.spef and clid_min.spef from one extraction"
