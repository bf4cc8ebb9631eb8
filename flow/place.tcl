# Global placement of clid

source flow/setup.tcl
load_design 2_scan
read_constraints

# Fix register columns first, so that the rest is placed around them
source flow/columns.tcl

# Fix the spare cells, so that the placer spreads the rest around them
source flow/spares.tcl

# Spread the rest, weighting nets by timing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Check constraints, excusing the scan inputs that are still open
check_constraints {/SI$}
check_supplies
save_stage 3_place
