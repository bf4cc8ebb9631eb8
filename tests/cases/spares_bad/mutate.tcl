# Spare cells broken four ways

read_db $::env(SPARES_DB)
set block [ord::get_db_block]

# Pick the first NAND2 spares of groups 0 to 3 from the plan
set picked {}
set file [open $::env(SPARES_PLAN)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] name master x y orient group
    if {[regexp {^spare_0[0-3]_nand2x1_1$} $name]} { lappend picked [$block findInst $name] }
}
close $file
if {[llength $picked] != 4} {
    error "mutate: found [llength $picked] of the four spares to break"
}
lassign $picked connected untied moved removed

# Release them and their tie nets from dont_touch, which refuses every edit
foreach inst $picked {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
}

# Connect one output to the input of another spare, which loses its tie
set net [odb::dbNet_create $block spare_bad_hookup]
[$connected findITerm Y] connect $net
set input [$untied findITerm A]
$input disconnect
$input connect $net

# Move one spare by two sites and remove another
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 2 * [[[$moved getMaster] getSite] getWidth]}] $y
odb::dbInst_destroy $removed

write_db $::env(SPARES_BAD_DB)
puts "mutate: broke [join [lmap inst [lrange $picked 0 2] { $inst getName }] {, }] and removed spare_03_nand2x1_1"
