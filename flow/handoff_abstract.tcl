# Hand-off abstract and netlists of clid

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(LAYOUT_DIR)/final.odb
set block [ord::get_db_block]

# Write the abstract, each layer in use blocked over the die but for the pins
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/clid.lef

# Find the cells without signal pins, which are the taps and fill
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
}
set physical {}
foreach master [dict keys $masters] {
    set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
    }]
    if {![llength $signals]} { lappend physical [$master getName] }
}
puts "physical-only cells: [lsort $physical]"

# Write the netlist whole and without those cells
write_verilog $::env(HANDOFF_DIR)/clid_physical.v
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/clid.v
