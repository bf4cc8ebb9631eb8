# Scan flop swap for clid

source flow/setup.tcl
load_design 1_floorplan
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_enable eq "NULL"} {
    error "port $::env(SCAN_ENABLE_PORT) drives no net"
}

# Swap every functional flop for its scan twin and tie its enable
# The twin has more pins than the flop, so each flop is made anew under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} continue
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$twin eq "NULL"} {
        error "no scan twin for [$inst getName] ($name)"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set instance_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops for scan flops"

# Open every clock gate in shift
# Synthesis ties the test enable of the gates that it infers low, so their
# flops would get no clock while the chains shift.
set opened 0
foreach inst [$block getInsts] {
    if {![regexp {^ICGx} [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set old_net [$test_pin getNet]
    if {$old_net eq $scan_enable} continue
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr opened

    # Remove a tie cell that no longer drives anything
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set driver [lindex [$old_net getITerms] 0]
        if {[$driver isOutputSignal] && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old_net
        }
    }
}
puts "connected the test enable of $opened clock gates to $::env(SCAN_ENABLE_PORT)"

# Check that only the reset synchronizer keeps plain flops
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDFL|DHL|DLL)} $name]} continue
    if {![regexp $::env(SCAN_EXCLUDE) [$inst getName]]} {
        error "flop [$inst getName] ($name) has no scan twin and is not in the reset synchronizer"
    }
    incr kept
}
puts "kept $kept reset synchronizer flops out of scan"

check_supplies
save_stage 2_scan
