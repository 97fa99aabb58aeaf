# ============================================================================
# pins.tcl : pin placement on the north and west edges
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_x0  [pse_microns [$die xMin]]
set die_y0  [pse_microns [$die yMin]]
set die_x1  [pse_microns [$die xMax]]
set die_y1  [pse_microns [$die yMax]]
set core_x0 [pse_microns [$core xMin]]
set core_y0 [pse_microns [$core yMin]]
set core_x1 [pse_microns [$core xMax]]
set core_y1 [pse_microns [$core yMax]]

# Track grid of a layer in the direction along the edge
proc pse_track {layer_name along value} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$along eq "x"} {
        set origin [pse_microns [lindex [$grid getGridPatternX 0] 0]]
        set pitch  [pse_microns [lindex [$grid getGridPatternX 0] 2]]
    } else {
        set origin [pse_microns [lindex [$grid getGridPatternY 0] 0]]
        set pitch  [pse_microns [lindex [$grid getGridPatternY 0] 2]]
    }
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Ports of one edge in order, evenly over the span [start, start + span]
# along the edge, at the die boundary given by fixed.
proc pse_place_edge {groups edge layers start span fixed} {
    set bterms {}
    foreach group $groups {
        lappend bterms {*}[pse_port_bits $group]
    }
    set count [llength $bterms]
    set step [expr {$span / $count}]
    set index 0
    foreach bterm $bterms {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [pse_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        set offset [expr {$start + ($index + 0.5) * $step}]
        if {$edge eq "north"} {
            set x [pse_track $layer x $offset]
            place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $fixed] \
                -pin_size [list $width $::pse_pin_length] -force_to_die_boundary
        } else {
            set y [pse_track $layer y [expr {2 * $start + $span - $offset}]]
            place_pin -pin_name [$bterm getName] -layer $layer -location [list $fixed $y] \
                -pin_size [list $::pse_pin_length $width] -force_to_die_boundary
        }
        incr index
    }
    puts "pins: $count on the $edge edge, one every [format %.3f $step] um on $layers"
}

# North: peer in, peer out, cache intake and completion, west to east
pse_place_edge $::pse_north_pins north $::pse_north_layers $core_x0 [expr {$core_x1 - $core_x0}] $die_y1

# West: clock and reset, APB, test, north to south
pse_place_edge $::pse_west_pins west $::pse_west_layers $core_y0 [expr {$core_y1 - $core_y0}] $die_x0

# Every port must now be placed.
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        error "pins: port [$bterm getName] has no place"
    }
}
