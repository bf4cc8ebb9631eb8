# Antenna repair of clid

source flow/stage.tcl
load_stage 8_route

# Check the routed nets against the antenna rules of the technology
set violations [check_antennas -report_file $::env(LAYOUT_DIR)/reports/9_antenna.rpt]
puts "9_antenna: $violations nets break the antenna rules"

# Repair by bridges and route again, since the kit has no diode cell
if {$violations} {
    repair_antennas -jumper_only
    route_in_detail 9_antenna
    set violations [check_antennas -report_file $::env(LAYOUT_DIR)/reports/9_antenna.rpt]
    puts "9_antenna: $violations nets break the antenna rules after repair"
    if {$violations} {
        error "9_antenna: $violations nets still break the antenna rules"
    }
}

# Check
check_columns
global_connect
check_supplies
save_stage 9_antenna
