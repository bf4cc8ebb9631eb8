# Picture of the placed clid layout

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "5_placed"}]
read_def $::env(LAYOUT_DIR)/$stage.def

# Hide the power grid so that cells and macros show
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LAYOUT_DIR)/clid_placed.png
puts "wrote $::env(LAYOUT_DIR)/clid_placed.png"
