# Filler cells of clid

source flow/stage.tcl
load_stage 9_antenna

# Fill every gap in the rows
# Only plain fillers go in, since decap cells placed after routing can come too near the wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies
save_stage 10_fill

# Time the extracted wires for the ECO
extract_wires 10_fill
report_scenes 10_fill
