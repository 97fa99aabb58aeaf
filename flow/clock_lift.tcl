# ============================================================================
# clock_lift.tcl : clock trunk nets that the router took below M6, routed
# again from M6 pins above each of their pins
# ============================================================================

# The clock route check (scripts/clock_route.tcl) wants trunk nets on M6 and
# M7, apart from pin access within 1.0 um of a pin. The detailed router takes
# its guides only as a start: where two pins of a trunk net lie a few rows
# apart, it joins them on M3 (most of run route-15's failing segments were M3
# runs between the CLK pins of two clock gates), and its layer range cannot be
# narrowed for some nets alone: with the signal layers set to M6 and M7 it
# finds no path down to an M1 pin (DRT-0255, a scratch trial on a crop of
# route-15's database).
#
# This step therefore routes such a net in two router runs, each in a
# process of its own (flow/clock_lift_route.tcl), with the net's pins kept
# apart from each other:
#   - stubs: each pin of the net moves to a stub net of its own, whose other
#     pin is a short M6 block pin above the pin's access point; the router
#     climbs from the pin to M6 (phase stubs, then a router run);
#   - trunk: the stubs' wires are set aside, the net takes block pins on the
#     same M6 rectangles in place of its pins, and the router joins them on
#     M6 and M7 (phase trunk, then a router run);
#   - merge: the block pins are removed, the pins rejoin the net, the stubs'
#     wires are appended to its wire and each M6 rectangle is drawn as a
#     patch, which joins a stub to the trunk (phase merge).
# Every other net keeps its wires: the router routes only the nets without
# them, and repairs what they break.

source [file join [file dirname [info script]] clock_guides.tcl]

# Pin access reach (um) of the clock route check
set ::pse_lift_reach_um 1.0
# Length (um) of the M6 block pin above a pin: the layer's minimum area
# (0.0021875 um2) at its width of 0.032 um needs 0.068 um.
set ::pse_lift_pin_um 0.096
set ::pse_lift_bterms 0

# Boxes of a net's pins, grown by the reach, in database units
proc pse_lift_pin_boxes {net reach} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    return $boxes
}

# Wire below M6 that lies beyond the reach of every single pin of the net:
# the clock route check's rule. Returns the length in um.
proc pse_lift_off_layer {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round($::pse_lift_reach_um * $units)}]
    set boxes [pse_lift_pin_boxes $net $reach]
    set off 0.0
    set iterator [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} continue
            if {[[$piece cget -layer] getRoutingLevel] >= 6} continue
            set inside 0
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {[$shape xMin] >= $bx0 && [$shape yMin] >= $by0 && [$shape xMax] <= $bx1 && [$shape yMax] <= $by1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                set off [expr {$off + double([$shape getLength]) / $units}]
            }
        }
    }
    return $off
}

# Trunk nets with wire below M6 beyond pin access
proc pse_lift_failing_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || ![pse_guide_is_trunk $net]} continue
        if {[llength [$net getBTerms]]} continue
        if {[pse_lift_off_layer $net] > 0.0} {
            lappend nets $net
        }
    }
    return $nets
}

# The M6 rectangle above a pin: on the M6 track nearest to the pin's
# preferred access point (or the centre of its box), centred on its x.
proc pse_lift_rect {iterm} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m6 [$tech findLayer M6]
    set units [$tech getDbUnitsPerMicron]
    set points [$iterm getPrefAccessPoints]
    if {[llength $points]} {
        lassign [pse_lift_ap_xy $iterm [lindex $points 0]] x y
    } else {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set grid [$block findTrackGrid $m6]
    set ys [lsort -integer -unique [$grid getGridY]]
    set half_w [expr {[$m6 getWidth] / 2}]
    set half_l [expr {round($::pse_lift_pin_um * $units) / 2}]
    # The x of a rectangle on the manufacturing grid
    set x [expr {($x / 2) * 2}]
    # The M6 tracks nearest to the point first; a rectangle keeps 0.08 um
    # from the shapes kept clear of, more than the layer's spacing to a wide
    # shape (0.072 um; a crop trial's rectangles 0.063 um from a supply
    # strap of 0.288 um broke it).
    set gx [expr {round(0.08 * $units)}]
    set gy $gx
    set i [lsearch -bisect -integer $ys $y]
    set near [lrange $ys [expr {max(0, $i - 8)}] [expr {$i + 9}]]
    set tracks [lsort -integer -index 0 [lmap ty $near {list [expr {abs($ty - $y)}] $ty}]]
    foreach entry [lrange $tracks 0 15] {
        set ty [lindex $entry 1]
        set rect [list [expr {$x - $half_l}] [expr {$ty - $half_w}] [expr {$x + $half_l}] [expr {$ty + $half_w}]]
        if {![pse_lift_blocked $rect $gx $gy]} {
            pse_lift_keep $rect
            return $rect
        }
    }
    error "clock_lift: no free M6 track within 16 tracks of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# M6 shapes that a block pin keeps clear of, in buckets of 2 um: the supply
# nets' straps, the clock nets' wires and vias (signal nets that cross a pin
# are routed again by the router) and the block pins taken.
set ::pse_lift_bucket 2000
proc pse_lift_keep {box} {
    lassign $box x0 y0 x1 y1
    set size $::pse_lift_bucket
    for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
        for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
            dict lappend ::pse_lift_kept "$i,$j" $box
        }
    }
}

proc pse_lift_init_keep {} {
    set ::pse_lift_kept [dict create]
    set m6 [[ord::get_db_tech] findLayer M6]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia] || [$sbox getTechLayer] ne $m6} continue
                    pse_lift_keep [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
            continue
        }
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set iterator [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        $iterator begin [$net getWire]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {![$shape isVia]} {
                    if {[$piece cget -layer] eq $m6} {
                        pse_lift_keep [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] vx vy
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne $m6} continue
                    pse_lift_keep [list [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                        [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
                }
            }
        }
    }
}

# A rectangle that comes within gx along the track or gy across it of a
# shape kept clear of
proc pse_lift_blocked {rect gx gy} {
    lassign $rect x0 y0 x1 y1
    set size $::pse_lift_bucket
    for {set i [expr {($x0 - $gx) / $size}]} {$i <= ($x1 + $gx) / $size} {incr i} {
        for {set j [expr {($y0 - $gy) / $size}]} {$j <= ($y1 + $gy) / $size} {incr j} {
            if {![dict exists $::pse_lift_kept "$i,$j"]} continue
            foreach box [dict get $::pse_lift_kept "$i,$j"] {
                lassign $box bx0 by0 bx1 by1
                if {$x0 - $gx < $bx1 && $bx0 < $x1 + $gx && $y0 - $gy < $by1 && $by0 < $y1 + $gy} {
                    return 1
                }
            }
        }
    }
    return 0
}

# An access point's location in the block: points are kept in the master's
# coordinates, which the instance's orientation and origin map.
proc pse_lift_ap_xy {iterm ap} {
    lassign [$ap getPoint] x y
    set inst [$iterm getInst]
    lassign [$inst getOrigin] ox oy
    switch -- [$inst getOrient] {
        R0    { set p [list $x $y] }
        R90   { set p [list [expr {-$y}] $x] }
        R180  { set p [list [expr {-$x}] [expr {-$y}]] }
        R270  { set p [list $y [expr {-$x}]] }
        MY    { set p [list [expr {-$x}] $y] }
        MYR90 { set p [list [expr {-$y}] [expr {-$x}]] }
        MX    { set p [list $x [expr {-$y}]] }
        MXR90 { set p [list $y $x] }
    }
    return [list [expr {$ox + [lindex $p 0]}] [expr {$oy + [lindex $p 1]}]]
}

# A block pin on M6 for a net, named name, on rect
proc pse_lift_bterm {net name rect} {
    set m6 [[ord::get_db_tech] findLayer M6]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType CLOCK
    set bpin [odb::dbBPin_create $bterm]
    lassign $rect x0 y0 x1 y1
    odb::dbBox_create $bpin $m6 $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    return $bterm
}

# Route guides of a net: the global route cells that hold the bounding box
# of the given boxes, on the given routing levels
proc pse_lift_guides {net boxes levels} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set xs [lsort -integer -unique [$grid getGridX]]
    set ys [lsort -integer -unique [$grid getGridY]]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set x0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
    set rect [odb::new_Rect [lindex $xs [pse_guide_cell $xs $x0]] [lindex $ys [pse_guide_cell $ys $y0]] \
        [lindex $xs [expr {[pse_guide_cell $xs $x1] + 1}]] [lindex $ys [expr {[pse_guide_cell $ys $y1] + 1}]]]
    foreach level $levels {
        set layer [$tech findRoutingLayer $level]
        set guide [odb::dbGuide_create $net $layer $layer $rect 0]
        $guide setIsConnectedToTerm 1
    }
}

# ----------------------------------------------------------------------------
# Phases
# ----------------------------------------------------------------------------

# Phase repair: data pins over the transition limit on the extracted wires
# (PSE_LIFT_SPEF) get a buffer of their own. In run route-16 the 19 pins
# over 75 ps at SS after pass 2 of the buffer step were the loads of nets
# whose routed wire ran three to five times the distance from driver to load
# (146 um for 31 um, around the west macro column: the channel between the
# two west macro columns has no vertical track left); the strongest buffer
# as driver still left 107 ps there. A buffer halfway from the driver to the
# pins over the limit splits such a wire in two. The nets that it touches
# lose their wires, and the stub router run routes them.
proc pse_lift_over {report} {
    set file [open $report]
    set pins {}
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
            lappend pins $pin $slew
        }
    }
    close $file
    return $pins
}

# An instance by the name that the timer prints, which the database may
# hold with its brackets escaped
proc pse_lift_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "clock_lift: no instance $name"
    }
    return $inst
}

# The timer and the extracted wires are set up by the phase (below).
proc pse_lift_repair {report} {
    set block [ord::get_db_block]
    report_check_types -max_slew -violators > $report
    set over [pse_lift_over $report]
    puts "clock_lift: [sta::max_slew_violation_count] pins over the transition limit on the extracted wires"
    # Loads over the limit, by net
    set loads [dict create]
    foreach {name slew} $over {
        set i [string last / $name]
        set inst [pse_lift_inst [string range $name 0 [expr {$i - 1}]]]
        set iterm [$inst findITerm [string range $name [expr {$i + 1}] end]]
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} continue
        dict lappend loads [$net getName] $iterm
    }
    set fixed [dict create]
    foreach inst [$block getInsts] {
        dict set fixed [$inst getName] 1
    }
    global_route -start_incremental
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_R] 0]
    set count 0
    set touched {}
    set aims [dict create]
    dict for {name iterms} $loads {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] found dx dy
        } else {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set dx [expr {([$box xMin] + [$box xMax]) / 2}]
            set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set sx 0
        set sy 0
        set pins {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            incr sx $x
            incr sy $y
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set x [expr {($dx + $sx / [llength $iterms]) / 2.0 / $units}]
        set y [expr {($dy + $sy / [llength $iterms]) / 2.0 / $units}]
        incr count
        insert_buffer -buffer_cell $cell -net [sta::find_net $name] -load_pins $pins -location [list $x $y] \
            -buffer_name tranbuf_$count -net_name tranbuf_${count}_net
        # The buffer and its net, as the loads now see them (the command may
        # number the names that it is given)
        set new_net [[lindex $iterms 0] getNet]
        set buffer [[$new_net getFirstOutput] getInst]
        lappend touched $name [$new_net getName]
        dict set aims [$buffer getName] [list $x $y]
        puts [format "clock_lift: %s on %s for %d pins, at (%.1f %.1f) um" [$buffer getName] $name [llength $iterms] $x $y]
    }
    # Only the new buffers move in the legalization.
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $fixed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    # Each buffer stands within 10 um of the point that it was put at.
    dict for {name aim} $aims {
        lassign $aim x y
        lassign [[$block findInst $name] getLocation] ix iy
        set distance [expr {abs($ix / double($units) - $x) + abs($iy / double($units) - $y)}]
        if {$distance > 10.0} {
            error [format "clock_lift: %s stands %.1f um from its point (%.1f %.1f)" $name $distance $x $y]
        }
    }
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "clock_lift: $count buffers for [expr {[llength $over] / 2}] pins over the transition limit; [sta::max_slew_violation_count] pins over on the global route's estimate of every net"
    return $count
}

# Phase stubs: every failing trunk net loses its wires, and each of its pins
# moves to a stub net with an M6 block pin above it. The stub nets carry the
# trunk net's name and the pin in properties.
proc pse_lift_stubs {} {
    set block [ord::get_db_block]
    set nets [pse_lift_failing_nets]
    set offs {}
    foreach net $nets {
        lappend offs [pse_lift_off_layer $net]
        odb::dbWire_destroy [$net getWire]
    }
    pse_lift_init_keep
    set stubs 0
    foreach net $nets off $offs {
        set name [$net getName]
        set k 0
        foreach iterm [$net getITerms] {
            set rect [pse_lift_rect $iterm]
            set stub [odb::dbNet_create $block "clklift_[incr stubs]"]
            $stub setSigType CLOCK
            $iterm disconnect
            $iterm connect $stub
            pse_lift_bterm $stub "clklift_${stubs}_pin" $rect
            odb::dbStringProperty_create $stub pse_lift_net $name
            odb::dbStringProperty_create $stub pse_lift_rect $rect
            set box [$iterm getBBox]
            pse_lift_guides $stub [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $rect] {1 2 3 4 5 6 7}
            incr k
        }
        puts [format "clock_lift: %s, %.3f um below M6 beyond pin access, %d pins to stubs" $name $off $k]
    }
    puts "clock_lift: [llength $nets] trunk nets with wire below M6 beyond pin access; $stubs stub nets"
    return [llength $nets]
}

# Phase trunk: each stub's wire is set aside (detached, its id kept on the
# trunk net), its pin leaves it, the stub net and its block pin go, and the
# trunk net takes a block pin on the stub's M6 rectangle.
proc pse_lift_trunk {} {
    set block [ord::get_db_block]
    set trunks [dict create]
    set missing 0
    foreach stub [$block getNets] {
        set property [odb::dbStringProperty_find $stub pse_lift_net]
        if {$property eq "NULL"} continue
        set name [$property getValue]
        set rect [[odb::dbStringProperty_find $stub pse_lift_rect] getValue]
        set net [$block findNet $name]
        set iterm [lindex [$stub getITerms] 0]
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set wire [$stub getWire]
        if {$wire eq "NULL"} {
            incr missing
            puts "clock_lift: stub [$stub getName] of $name has no wires"
            continue
        }
        $wire detach
        $iterm disconnect
        foreach bterm [$stub getBTerms] {
            odb::dbBTerm_destroy $bterm
        }
        odb::dbNet_destroy $stub
        pse_lift_bterm $net "clklift_trunk_[incr ::pse_lift_bterms]" $rect
        dict lappend trunks $name [list $pin [$wire getId] $rect]
    }
    dict for {name entries} $trunks {
        set net [$block findNet $name]
        odb::dbStringProperty_create $net pse_lift_pins $entries
        pse_lift_guides $net [lmap entry $entries {lindex $entry 2}] {6 7}
    }
    puts "clock_lift: [dict size $trunks] trunk nets on M6 block pins; $missing stubs without wires"
    return $missing
}

# Phase merge: the block pins go, the pins rejoin their nets, and each
# stub's wire and M6 rectangle join the net's wire.
proc pse_lift_merge {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m6 [$tech findLayer M6]
    set nets 0
    set open 0
    foreach net [$block getNets] {
        set property [odb::dbStringProperty_find $net pse_lift_pins]
        if {$property eq "NULL"} continue
        set entries [$property getValue]
        odb::dbProperty_destroy $property
        foreach bterm [$net getBTerms] {
            odb::dbBTerm_destroy $bterm
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr open
            puts "clock_lift: [$net getName] has no trunk wires"
            set wire [odb::dbWire_create $net]
        }
        foreach entry $entries {
            lassign $entry pin id rect
            set i [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$i - 1}]]]
            [$inst findITerm [string range $pin [expr {$i + 1}] end]] connect $net
            set stub [odb::dbWire_getWire $block $id]
            $wire append $stub
            odb::dbWire_destroy $stub
            lassign $rect x0 y0 x1 y1
            # A segment of the layer's width whose ends, with the half width
            # that a routed segment extends past them, meet the rectangle's
            set half [expr {($y1 - $y0) / 2}]
            set yc [expr {$y0 + $half}]
            set encoder [odb::dbWireEncoder]
            $encoder append $wire
            $encoder newPath $m6 ROUTED
            $encoder addPoint [expr {$x0 + $half}] $yc
            $encoder addPoint [expr {$x1 - $half}] $yc
            $encoder end
        }
        incr nets
        lassign [pse_lift_pieces $net] pieces outside
        puts [format "clock_lift: %s, %.3f um below M6 beyond pin access after the lift, %d pieces" \
            [$net getName] [pse_lift_off_layer $net] $pieces]
        if {$pieces != 1 || $outside} {
            puts "clock_lift: [$net getName] is not one piece with its pins ($pieces pieces, $outside pins apart)"
            incr open
        }
    }
    puts "clock_lift: $nets trunk nets merged; $open without trunk wires or not one piece"
    return $open
}

# Root of an entry in a union-find list
proc pse_lift_find {parentVar k} {
    upvar $parentVar parent
    while {[lindex $parent $k] != $k} {
        set k [lindex $parent $k]
    }
    return $k
}

# Pieces of a net's metal: its wire's shapes (each via's boxes on its three
# layers) and its pins' shapes, joined where they overlap or touch on one
# layer. Returns the count of pieces that hold a pin, and the count of pins
# outside the first such piece: a lifted net must be one piece with every pin.
proc pse_lift_pieces {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {![$shape isVia]} {
                    lappend boxes [list [[$piece cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] vx vy
                foreach box [$via getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                        [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}] 0]
                }
            }
        }
    }
    set pins 0
    foreach iterm [$net getITerms] {
        incr pins
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $pins]
        }
    }
    # Union-find over touching boxes of one layer; a via's boxes share its
    # shape, so the cut joins its two metals where they overlap it.
    set count [llength $boxes]
    set parent {}
    for {set k 0} {$k < $count} {incr k} {
        lappend parent $k
    }
    set tech [ord::get_db_tech]
    for {set a 0} {$a < $count} {incr a} {
        lassign [lindex $boxes $a] la ax0 ay0 ax1 ay1
        set na [[$tech findLayer $la] getNumber]
        for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
            lassign [lindex $boxes $b] lb bx0 by0 bx1 by1
            if {$ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} continue
            set nb [[$tech findLayer $lb] getNumber]
            # Same layer, or a cut and a metal next to it that overlap
            if {$la ne $lb} {
                if {abs($na - $nb) != 1} continue
                if {!($ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1)} continue
            }
            set ra [pse_lift_find parent $a]
            set rb [pse_lift_find parent $b]
            if {$ra != $rb} {
                lset parent $ra $rb
            }
        }
    }
    set roots [dict create]
    for {set k 0} {$k < $count} {incr k} {
        set pin [lindex [lindex $boxes $k] 5]
        if {$pin == 0} continue
        dict lappend roots [pse_lift_find parent $k] $pin
    }
    set pinned 0
    foreach root [dict keys $roots] {
        incr pinned
    }
    set first [lindex [dict values $roots] 0]
    set outside [expr {$pins - [llength [lsort -unique $first]]}]
    return [list $pinned $outside]
}

# Violations in a router report (its file is written even when clean)
proc pse_lift_violations {report} {
    if {![file exists $report]} {
        error "clock_lift: router report $report is missing"
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# ----------------------------------------------------------------------------
# A phase of the step, as the Makefile runs it: PSE_LIFT_PHASE (stubs, trunk
# or merge) on PSE_LIFT_IN, written as PSE_LIFT_OUT. The merge phase fails
# where either router run left a violation (PSE_LIFT_DRC lists both reports)
# or a stub lost its wires.
# ----------------------------------------------------------------------------

if {[info exists ::env(PSE_LIFT_PHASE)]} {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design $::env(PSE_LIFT_IN) 5_1_grt.sdc
    set phase $::env(PSE_LIFT_PHASE)
    switch -- $phase {
        repair {
            set_dont_use $::env(DONT_USE_CELLS)
            set ::clock_tree_built 1
            source $::env(PSE_SDC_FILE)
            set_propagated_clock [all_clocks]
            foreach corner $::env(CORNERS) {
                read_spef -corner $corner [file join $::env(RESULTS_DIR) $::env(PSE_LIFT_SPEF)]
            }
            pse_lift_repair [file join $::env(REPORTS_DIR) lift_electrical_before.txt]
        }
        stubs {
            pse_lift_stubs
        }
        trunk {
            if {[pse_lift_trunk]} {
                error "clock_lift: stubs without wires after the stub router run"
            }
        }
        merge {
            foreach report $::env(PSE_LIFT_DRC) {
                set count [pse_lift_violations [file join $::env(REPORTS_DIR) $report]]
                puts "clock_lift: $report, $count violations"
                if {$count} {
                    error "clock_lift: the router left $count violations ($report)"
                }
            }
            if {[pse_lift_merge]} {
                error "clock_lift: trunk nets without wires or not joined to their pins after the merge"
            }
            set left [pse_lift_failing_nets]
            puts "clock_lift: after the lift, [llength $left] trunk nets with wire below M6 beyond pin access"
            foreach net $left {
                puts [format "clock_lift: left %s, %.3f um" [$net getName] [pse_lift_off_layer $net]]
            }
        }
        default {
            error "clock_lift: PSE_LIFT_PHASE '$phase' unknown"
        }
    }
    orfs_write_db [file join $::env(RESULTS_DIR) $::env(PSE_LIFT_OUT)]
}
