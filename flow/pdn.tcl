# Power grid of clid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the M8 and M9 mesh, fed at the M9 pins
# Any M8 shape blocks the via stacks below it, so the M8 straps are thin and run midway
# between two rails. The M9 pitch puts straps of both nets over every 8.36 um wide macro.
define_pdn_grid -name mesh -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid mesh -layer M8 -nets VDD -width 0.06 -pitch 8.64 -offset 0.645
add_pdn_stripe -grid mesh -layer M8 -nets VSS -width 0.06 -pitch 8.64 -offset 5.235
add_pdn_stripe -grid mesh -layer M9 -width 1.2 -spacing 3.12 -pitch 8.64 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# Strap memories on M5 to M8, down to their M4 supply pins and up to the M9 straps beside them
# M6 reaches M9 through M7 and M8 straps, because a direct M6 to M9 stack leaves M7 pads of
# 1.2 um, over M7's width limit of 0.64 um, and joins only where an M6 strap ends under M9.
# The grids reach 2 um to each side, so that their M8 straps cross the M9 straps at the edges.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -halo {2.0 0.5 2.0 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid memories -layer M8 -width 0.5 -spacing 0.58 -pitch 2.16 -offset 0.5 -extend_to_boundary
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid memories -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch 0.114

# Give the hold buffer row M5 straps at half the pitch, since it draws about 36 mW in 1,100 um2
define_pdn_grid -name hold_buffers -voltage_domains CORE -macro -cells {fakeregfile_128x64} \
    -halo {2.0 0.5 2.0 0.5}
add_pdn_stripe -grid hold_buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid hold_buffers -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid hold_buffers -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid hold_buffers -layer M8 -width 0.5 -spacing 0.58 -pitch 2.16 -offset 0.5 -extend_to_boundary
add_pdn_connect -grid hold_buffers -layers {M4 M5}
add_pdn_connect -grid hold_buffers -layers {M5 M6}
add_pdn_connect -grid hold_buffers -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid hold_buffers -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid hold_buffers -layers {M8 M9} -cut_pitch 0.114
pdngen

# Add rails and stack them up to M9
# The rails run parallel to the M8 straps, so the grid checker would take them as cut off if
# they were built with the mesh: build them on their own and join them to the existing M9.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid rails -layers {M1 M2}
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {M2 M9} -cut_pitch 0.114 -max_columns 2
pdngen
