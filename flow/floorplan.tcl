# Floorplan of clid

source flow/setup.tcl
load_design ""
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }
proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }
proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }
proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-9) * $pitch} }

# Sum cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set llr_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq "fakeregfile_128x64"} {
            set llr_area [expr {$llr_area + $area}]
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[regexp $::env(LLR_INSTANCES) [$inst getName]]} {
            set llr_area [expr {$llr_area + $area}]
        }
    }
}
puts [format "cells %.1f um2, macros %.1f um2, LLR path %.1f um2" $cell_area $macro_area $llr_area]

# Size the core from utilization and aspect ratio
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Round the width to sites and M4 tracks, and the height to pairs of rows
# A speed grade keeps the core of the release whose slot it takes: FLOORPLAN_CORE gives its width,
# height and LLR strip height in um.
set margin $::env(CORE_MARGIN)
set outline [expr {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) ne "" ? $::env(FLOORPLAN_OUTLINE) : "portrait"}]
if {$outline ni {portrait landscape}} {
    error "FLOORPLAN_OUTLINE is $outline, not portrait or landscape"
}
set fixed_core [expr {[info exists ::env(FLOORPLAN_CORE)] ? $::env(FLOORPLAN_CORE) : ""}]
if {$fixed_core ne ""} {
    if {[llength $fixed_core] != 3} {
        error "FLOORPLAN_CORE is {$fixed_core}, not a core width, core height and strip height in um"
    }
    lassign $fixed_core core_width core_height fixed_strip_height
} elseif {$outline eq "landscape"} {
    # Take the height, rounded down or up to pairs of rows, whose core comes nearest the area
    set best ""
    foreach height [list [snap_down [expr {sqrt($core_area / $aspect)}] 0.54] \
            [snap_up [expr {sqrt($core_area / $aspect)}] 0.54]] {
        set width [snap [expr {($height + 2 * $margin) * $aspect - 2 * $margin}] 0.432]
        set miss [expr {abs($width * $height - $core_area)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $width $height]
        }
    }
    lassign $best miss core_width core_height
} else {
    set core_width [snap [expr {sqrt($core_area / $aspect)}] 0.432]
}
set die_width [expr {$core_width + 2 * $margin}]
if {$fixed_core eq "" && $outline eq "portrait"} {
    set core_height [snap [expr {$die_width * $aspect - 2 * $margin}] 0.54]
}
set die_height [expr {$core_height + 2 * $margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# Size the LLR strip so that it starts at the utilization of the region above
set strip_height [expr {$core_height * $llr_area / ($cell_area + $macro_area)}]
set regfiles [find_macros fakeregfile_128x64]
set regfile_height [um [[[lindex $regfiles 0] getMaster] getHeight]]
set strip_height [expr {max($strip_height, $regfile_height + 4 * $::env(MACRO_ROWS_HALO_Y))}]
set strip_height [snap_up $strip_height 0.54]
if {$fixed_core ne ""} {
    set strip_height $fixed_strip_height
}
set strip_top [expr {$margin + $strip_height}]
puts [format "LLR strip %.2f um high" $strip_height]

# Place a pair back to back with pin edges outward, centred at x
proc place_pair {insts center_x bottom_y} {
    lassign $insts west east
    set width [um [[$west getMaster] getWidth]]
    set west_x [snap [expr {$center_x - $width}] 0.054]
    place_macro -macro_name [$west getName] -orientation R0 \
        -location [list [expr {$west_x + [track_shift $west_x 1]}] $bottom_y]
    set west_edge [um [[$west getBBox] xMax]]
    set east_x [expr {$west_edge + 0.1}]
    place_macro -macro_name [$east getName] -orientation MY \
        -location [list [expr {$east_x + [track_shift [expr {$east_x + $width}] -1]}] $bottom_y]
}

# Find the shift, under one pitch, that puts an M5 track 14 nm inside a pin edge at x, inward 1 or -1
# The pins lie on M4 at the macro edge and are reached from M5. With a track nearer the edge, the
# router patches the via's M4 against the macro's own M4 rails.
proc track_shift {x inward} {
    set tracks [[$::block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set wanted [expr {round($x * $::dbu) + $inward * 14}]
    expr {(($origin - $wanted) % $pitch) / double($::dbu)}
}

# Place hold buffer macros in the middle of the strip
set regfile_y [snap [expr {$margin + ($strip_height - $regfile_height) / 2}] 0.048]
if {$outline eq "portrait"} {
    place_pair [lrange $regfiles 0 1] [expr {$margin + $core_width / 3.0}] $regfile_y
    place_pair [lrange $regfiles 2 3] [expr {$margin + 2 * $core_width / 3.0}] $regfile_y
} else {
    # Shift each pair so that its west macro starts 0.39 um, modulo the 2.16 um pitch of the macro
    # straps, past an M9 strap, which starts 1 um into the core. At other phases the grid of one
    # macro in such a pair can miss the M9 straps of one net: that was seen at 0.8 to 1.5 um.
    set regfile_width [um [[[lindex $regfiles 0] getMaster] getWidth]]
    foreach pair [list [lrange $regfiles 0 1] [lrange $regfiles 2 3]] share {0.3 0.7} {
        set west_x [expr {$margin + $share * $core_width - $regfile_width}]
        set phase [expr {fmod($west_x - ($margin + 1.0 + 0.39), 2.16)}]
        set shift [expr {$phase < 1.08 ? -$phase : 2.16 - $phase}]
        place_pair $pair [expr {$west_x + $shift + $regfile_width}] $regfile_y
    }
}

if {$outline eq "portrait"} {
    # Place baseline macros above the strip, between multipliers and detector
    set baselines [find_macros fakeram_256x128 $::env(BASELINE_MACROS)]
    set baseline_y [snap [expr {$strip_top + 2 * $::env(MACRO_ROWS_HALO_Y)}] 0.048]
    place_pair $baselines [expr {$margin + 0.58 * $core_width}] $baseline_y

    # Place counter macros at the north edge beside the mask pins
    set counters [find_macros fakeram_256x64 $::env(COUNTER_MACROS)]
    set counter_height [um [[[lindex $counters 0] getMaster] getHeight]]
    set counter_width [um [[[lindex $counters 0] getMaster] getWidth]]
    set counter_y [snap_down [expr {$margin + $core_height - $::env(MACRO_ROWS_HALO_Y) - $counter_height}] 0.048]

    # Leave 12 um between the east macro's pins and the core edge for its registers
    set counter_x [expr {$margin + $core_width - 12 - $counter_width}]
    set baseline_box [[lindex $baselines 1] getBBox]
    if {[um [$baseline_box yMax]] + 2 * $::env(MACRO_ROWS_HALO_Y) > $counter_y
        && $counter_x - $counter_width < [um [$baseline_box xMax]] + 12} {
        error "no room for the counter macros above or beside the baseline macros"
    }
    place_pair $counters $counter_x $counter_y
} else {
    # Place baseline macros across the region above the hold buffer macros, top aligned
    # They fill its height, so they split it into a west part with the IQ path and an east
    # part under the LLR pins. Their power grid must not stand over a hold buffer pair's:
    # the M8 straps of both grids then hide the mesh from the M9 straps between them.
    set baselines [find_macros fakeram_256x128 $::env(BASELINE_MACROS)]
    set baseline_height [um [[[lindex $baselines 0] getMaster] getHeight]]
    set baseline_y [snap_down [expr {$margin + $core_height - $::env(MACRO_ROWS_HALO_Y) - $baseline_height}] 0.048]
    set regfile_top [um [[[lindex $regfiles 0] getBBox] yMax]]
    if {$baseline_y < $regfile_top + 2 * $::env(MACRO_ROWS_HALO_Y)} {
        error "no room for the baseline macros above the hold buffer macros"
    }
    place_pair $baselines [expr {$margin + $::env(BASELINE_CENTER) * $core_width}] $baseline_y
    set grid_halo 2.0
    foreach pair [list [lrange $regfiles 0 1] [lrange $regfiles 2 3]] {
        set west [expr {[um [[[lindex $pair 0] getBBox] xMin]] - $grid_halo}]
        set east [expr {[um [[[lindex $pair 1] getBBox] xMax]] + $grid_halo}]
        if {$west < [um [[[lindex $baselines 1] getBBox] xMax]] + $grid_halo
            && [um [[[lindex $baselines 0] getBBox] xMin]] - $grid_halo < $east} {
            error "the baseline macros stand over the hold buffer macros [[lindex $pair 0] getName] and [[lindex $pair 1] getName]"
        }
    }

    # Place counter macros at the west edge just above the strip, beside the mask pins
    set counters [find_macros fakeram_256x64 $::env(COUNTER_MACROS)]
    set counter_width [um [[[lindex $counters 0] getMaster] getWidth]]
    set counter_y [snap [expr {$regfile_top + 2 * $::env(MACRO_ROWS_HALO_Y)}] 0.048]

    # Leave 12 um between the west macro's pins and the core edge for its registers
    set counter_x [expr {$margin + 12 + $counter_width}]
    if {$counter_x + $counter_width + 12 > [um [[[lindex $baselines 0] getBBox] xMin]]} {
        error "no room for the counter macros west of the baseline macros"
    }
    place_pair $counters $counter_x $counter_y
}

# Fix macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %-36s %-18s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    }
}

# Cut rows around macros and insert taps
tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Add taps where short rows beside macros got none
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set reach [expr {round($::env(TAPCELL_DISTANCE) * $dbu)}]
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set height [expr {[$box yMax] - $y}]
    set near {}
    foreach other [list [expr {$y - $height}] $y [expr {$y + $height}]] {
        if {[dict exists $taps_by_row $other]} { lappend near {*}[dict get $taps_by_row $other] }
    }
    set site [[$row getSite] getWidth]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
        set covered 0
        foreach tap $near {
            if {abs($tap - $x) <= $reach} { set covered 1; break }
        }
        if {$covered} continue
        set tap_x [expr {min($x + $reach, [$box xMax] - [$tap_master getWidth] - $site)}]
        set tap_x [expr {[$box xMin] + ($tap_x - [$box xMin]) / $site * $site}]
        set tap [odb::dbInst_create $block $tap_master "TAP_EXTRA_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation $tap_x $y
        $tap setPlacementStatus LOCKED
        lappend near $tap_x
        dict lappend taps_by_row $y $tap_x
        incr added
    }
}
puts "added $added taps in short rows"

# Find the first track and the track pitch of a pin layer across an edge
proc edge_tracks {edge} {
    set layer [expr {$edge in {west east} ? $::env(IO_PLACER_H) : $::env(IO_PLACER_V)}]
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    list $layer [expr {[lindex $tracks 0] / double($::dbu)}] \
        [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($::dbu)}]
}

# Spread a group of ports evenly along one edge in bit order, on tracks of the pin layer
proc spread_pins {ports edge from to} {
    set count [llength $ports]
    if {$count == 0} { error "no ports for the $edge edge" }
    lassign [edge_tracks $edge] layer track_origin track_pitch
    set pitch [expr {floor(($to - $from) / $count / $track_pitch) * $track_pitch}]
    if {$pitch < $track_pitch} {
        error "$count ports do not fit on the $edge edge from $from to $to um"
    }
    set start [expr {$track_origin + ceil(($from - $track_origin) / $track_pitch) * $track_pitch}]
    set index 0
    foreach port $ports {
        set along [expr {$start + $index * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $::die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts [format "%3d pins on the %s edge from %.3f um, %.3f um apart" $count $edge $start $pitch]
}

# Find ports by pattern in bit order
proc ports_matching {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[regexp $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

# List the HARQ ports with each input lane's result beside it
proc harq_interleaved {} {
    set ports {}
    foreach name [ports_matching {^s_harq_}] {
        lappend ports $name
        set result [string map {s_harq_ m_harq_} $name]
        if {[$::block findBTerm $result] ne "NULL"} { lappend ports $result }
    }
    foreach name [ports_matching {^m_harq_}] {
        if {$name ni $ports} { lappend ports $name }
    }
    return $ports
}

# Move the ports other than the data lanes between the lower and upper half of the lanes
proc middle_controls {ports lanes} {
    set data [lsearch -all -inline -regexp $ports $lanes]
    set controls [lsearch -all -inline -not -regexp $ports $lanes]
    set half [expr {[llength $data] / 2}]
    concat [lrange $data 0 [expr {$half - 1}]] $controls [lrange $data $half end]
}

if {$outline eq "portrait"} {
    # Place LLR pins low on the west edge and IQ pins above
    set llr_ports [ports_matching {^s_llr_}]
    set llr_top [expr {$margin + max($strip_height, 0.2 * [llength $llr_ports])}]
    spread_pins $llr_ports west $margin $llr_top
    set iq_ports [ports_matching {^s_iq_}]
    spread_pins $iq_ports west [expr {$llr_top + 2}] [expr {$llr_top + 2 + 0.4 * [llength $iq_ports]}]

    # Interleave HARQ lanes low on the east edge
    set harq_ports [harq_interleaved]
    set track_pitch [lindex [edge_tracks east] 2]
    set harq_pitch [expr {ceil($::env(HARQ_PIN_PITCH) / $track_pitch - 1e-6) * $track_pitch}]
    spread_pins $harq_ports east $margin [expr {$margin + $harq_pitch * ([llength $harq_ports] + 1)}]

    # Place AHB pins over the register file and mask pins over the counters
    set ahb_ports [ports_matching {^ahb_}]
    spread_pins $ahb_ports north [expr {$margin + 0.05 * $core_width}] [expr {$margin + 0.45 * $core_width}]
    set mask_ports [ports_matching {^m_mask_}]
    set mask_span [expr {0.4 * [llength $mask_ports]}]
    spread_pins $mask_ports north [expr {$counter_x - $mask_span / 2}] [expr {$counter_x + $mask_span / 2}]

    # Place clock, reset and test pins on the south edge, clocks in the middle
    set south_ports [concat [ports_matching {^scan_in}] [ports_matching {^(clk|rst_n|test_mode)$}] \
        [ports_matching {^(scan_en|hresetn|hclk)$}] [ports_matching {^scan_out}]]
    set south_center [expr {$margin + $core_width / 2}]
    spread_pins $south_ports south [expr {$south_center - 0.5 * [llength $south_ports]}] \
        [expr {$south_center + 0.5 * [llength $south_ports]}]
} else {
    # Interleave HARQ lanes along the south edge, centred, with the handshake and tags between the halves
    # The lanes' registers spread across the strip, so the control pins stand nearest them in the middle.
    set harq_ports [harq_interleaved]
    set harq_ports [middle_controls $harq_ports {_tdata\[}]
    set track_pitch [lindex [edge_tracks south] 2]
    set harq_pitch [expr {ceil($::env(HARQ_PIN_PITCH) / $track_pitch - 1e-6) * $track_pitch}]
    set harq_span [expr {$harq_pitch * ([llength $harq_ports] + 1)}]
    set center [expr {$margin + $core_width / 2}]
    spread_pins $harq_ports south [expr {$center - $harq_span / 2}] [expr {$center + $harq_span / 2}]

    # Place IQ pins on the north edge west of the baseline macros
    set baseline_west [um [[[lindex $baselines 0] getBBox] xMin]]
    spread_pins [ports_matching {^s_iq_}] north [expr {$margin + 4}] [expr {$baseline_west - 2}]

    # Place LLR pins on the north edge from the baseline macros east, so that the lanes drop over them to the strip
    set llr_ports [middle_controls [ports_matching {^s_llr_}] {_tdata\[}]
    spread_pins $llr_ports north $baseline_west [expr {$margin + $core_width - 2}]

    # Place mask pins on the west edge beside the counters, and AHB pins below them beside the strip
    set counter_box [[lindex $counters 0] getBBox]
    set counter_middle [expr {([um [$counter_box yMin]] + [um [$counter_box yMax]]) / 2}]
    set mask_ports [ports_matching {^m_mask_}]
    set mask_span [expr {0.4 * [llength $mask_ports]}]
    spread_pins $mask_ports west [expr {$counter_middle - $mask_span / 2}] [expr {$counter_middle + $mask_span / 2}]
    set fabric_ports [concat [ports_matching {^ahb_}] [ports_matching {^(hclk|hresetn)$}]]
    spread_pins $fabric_ports west [expr {$margin + 1}] [expr {[um [$counter_box yMin]] - 1}]

    # Place clock, reset and test pins on the east edge, clock in the middle
    set east_ports [concat [ports_matching {^scan_in}] [ports_matching {^(clk|rst_n|test_mode|scan_en)$}] \
        [ports_matching {^scan_out}]]
    set east_center [expr {$margin + $core_height / 2}]
    spread_pins $east_ports east [expr {$east_center - 0.25 * [llength $east_ports]}] \
        [expr {$east_center + 0.25 * [llength $east_ports]}]
}

# Check that every port is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on an edge"
    }
}

# Build the power grid
source $::env(PDN_TCL)

# Check macros
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "macro [$inst getName] is turned [$inst getOrient], so its pin edge is not vertical"
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}
puts "macros legal"

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 1_floorplan
