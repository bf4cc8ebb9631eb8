# Picture of the placed clid layout

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "5_placed"}]
read_def $::env(LAYOUT_DIR)/$stage.def

# Hide the power grid so that cells and macros show
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$::env(LAYOUT_DIR)/clid_placed.png"}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "wrote $picture"
