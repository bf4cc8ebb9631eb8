# Global route of clid

source flow/stage.tcl
load_stage 6_cts

# Route on the gcell grid, keeping room for the detailed router
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(LAYOUT_DIR)/reports/7_groute_congestion.rpt -verbose

# Time the global routes before repair
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair slew and load, legalize and route the moved nets again
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Keep the cells on the port nets through the setup repair, where a layout asks for it
# The repair otherwise takes out a port's buffer and rebuilds the logic behind it onto the port net.
if {[info exists ::env(CLOCK_REVISION)] && $::env(CLOCK_REVISION) ne ""} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch]} continue
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "7_groute: kept $kept more cells on the port nets"
}

# Repair setup on the global routes, only where it misses the margin
# The repair also mends every end that misses hold on this estimate, which reads hold up to
# 14 ps below sign-off on some ends, so hold is left to the ECO on the extracted wires.
estimate_parasitics -global_routing
set worst [worst_slack -max]
puts [format "7_groute: worst setup slack %.2f ps on the global routes" $worst]
if {$worst < $::env(SETUP_SLACK_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Recover power on the paths that keep slack over a margin, where a layout asks for it
# Cells on those paths are sized down or set to a higher threshold voltage, as long as each path keeps
# the margin. The margin is the flow's, on the global routes, which read setup lower than sign-off.
if {[info exists ::env(POWER_RECOVERY)] && $::env(POWER_RECOVERY) ne ""} {
    estimate_parasitics -global_routing
    repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin $::env(POWER_RECOVERY_MARGIN)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts [format "7_groute: worst setup slack %.2f ps after power recovery" [worst_slack -max]]
}

# Check
check_placement -verbose
check_columns
global_connect
check_supplies

# Report
estimate_parasitics -global_routing
report_scenes 7_groute
report_design_area
check_constraints [unloaded_inputs]
save_stage 7_groute
