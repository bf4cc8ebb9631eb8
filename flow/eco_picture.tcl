# Picture of the ECO's spares and rerouted nets

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DIR)/final.def

# Highlight the rerouted nets and the spares in use
set file [open $::env(LAYOUT_DIR)/nets_rerouted.txt]
foreach line [split [string trim [read $file]] \n] {
    select -type Net -name [lindex [split $line \t] 0] -highlight 0
}
close $file
set file [open $::env(LAYOUT_DIR)/spares_used.tsv]
gets $file
while {[gets $file line] >= 0} {
    select -type Inst -name [lindex [split $line \t] 0] -highlight 1
}
close $file

# Draw the cells without wires, fill or names, and give the area, since the view has no size of its own
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
file delete -force $::env(PICTURE_FILE)
set options {}
foreach option {Nets/Signal Nets/Power Nets/Ground Nets/Clock Instances/Physical/Fill\ cell \
        Misc/Instances/Names Misc/Instances/Pins} {
    lappend options -display_option [list $option false]
}
save_image -area $area -width 640 {*}$options $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)]} {
    error "no picture written to $::env(PICTURE_FILE)"
}
puts "wrote $::env(PICTURE_FILE)"
