# Detailed route of clid

source flow/stage.tcl
load_stage 7_groute

# Route
route_in_detail 8_route

# Check
check_columns
global_connect
check_supplies

# Save ahead of extraction, which drops the router's patches
save_stage 8_route

# Time the extracted wires
extract_wires 8_route
report_scenes 8_route
report_design_area
check_constraints [unloaded_inputs]
