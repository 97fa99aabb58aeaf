# ============================================================================
# clock_guides.tcl : route guides of the clock trunk nets, pin access kept to
# the pin's own global route cell
# ============================================================================

# The detailed route stage calls it on every trunk net before the router
# (flow/route_pre.tcl), and each pass of the ECO buffer step on the trunk nets
# whose global route it makes anew (flow/eco_buffers.tcl). Its trials on a
# routed database (clock-pads-1, section Guide trial) stopped before the
# router finished; run route-14 is its first routed run.
#
# The clock route check wants trunk nets on M6 and M7, apart from pin access
# within 1.0 um of a pin. The global router gives a clock trunk net M6 and M7,
# and M1 to M5 guides where it climbs from each pin; those lower guides often
# span the pin's cell and the next one (up to 1.5 um from the pin centre in run
# route-12's global route), and the detailed router used them: most of
# route-12's failing segments that were not leaf delay buffer hops lay on M3
# to M5 with their centre within 1 um of an ICGx8DC CLK, BUFx2 A or BUFx24 Y
# pin, and ran past the reach.
#
# pse_clock_guides replaces the M1 to M5 guides of each trunk net by the
# global route cell of each of its pins, on M1 to M7. Its M6 and M7 guides
# stay, and where they and the pins' cells do not form one piece (the global
# route also climbs and joins through M1 to M5 away from the pins), M7 and
# M6 legs join the nearest pieces to the driver's, one at a time.
#
# Some trunk nets got no M6 or M7 guide at all, though no pin of theirs is a
# register clock in the kit's Liberty: nine leaf nets of the tree builder in
# a scratch global route on route-12's placement, the same nine before and
# after the repair at global route, and 11 in route-12's own global route,
# with 17 to 53 um of wire off M6 and M7 after detailed routing. Such a net
# whose pins span four cells or more gets only its pins' cells and the M7
# and M6 legs between them. A net whose pins lie closer (a delay buffer's hop
# to its gate) keeps its guides.

# Tree cells pass the clock from one input pin to one output pin, as the
# clock route check reads them.
proc pse_guide_tree_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && $pin eq "CLK"} {
        return GCLK
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        return Y
    }
    return ""
}

# A clock net that drives a tree cell whose output net has another pin
proc pse_guide_is_trunk {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [pse_guide_tree_output $iterm]
        if {$output eq ""} continue
        set next [[[$iterm getInst] findITerm $output] getNet]
        if {$next ne "NULL" && [llength [$next getITerms]] + [llength [$next getBTerms]] > 1} {
            return 1
        }
    }
    return 0
}

# Index of the grid cell that holds a coordinate, from the sorted grid lines
proc pse_guide_cell {lines value} {
    set index [lsearch -bisect -integer $lines $value]
    return [expr {max(0, min($index, [llength $lines] - 2))}]
}

# A net whose pins span fewer cells than this in x and in y is local.
set ::pse_guide_local_cells 4

# Boxes {x0 y0 x1 y1 low high} in database units, with the routing levels
# that they span. Two boxes join where they share area and their levels meet
# or lie next to each other.
proc pse_guide_joined {a b} {
    lassign $a ax0 ay0 ax1 ay1 alo ahi
    lassign $b bx0 by0 bx1 by1 blo bhi
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1
        && $alo <= $bhi + 1 && $blo <= $ahi + 1}]
}

# Grid cell of box a nearest to box b, as {i j}
proc pse_guide_nearest {xs ys a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x [expr {max($ax0, min(($bx0 + $bx1) / 2, $ax1 - 1))}]
    set y [expr {max($ay0, min(($by0 + $by1) / 2, $ay1 - 1))}]
    return [list [pse_guide_cell $xs $x] [pse_guide_cell $ys $y]]
}

proc pse_guide_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1)) + max(0, max($ay0, $by0) - min($ay1, $by1))}]
}

# The new guide boxes of one net: the upper boxes and the pins' cells, joined
# into one piece by M7 and M6 legs (M7 along a column of the piece that holds
# the driver, M6 along a row of the nearest other piece), nearest first.
proc pse_guide_join {xs ys boxes} {
    set count [llength $boxes]
    set piece [lrepeat $count -1]
    # Pieces by flooding
    set pieces 0
    for {set k 0} {$k < $count} {incr k} {
        if {[lindex $piece $k] >= 0} continue
        lset piece $k $pieces
        set stack [list $k]
        while {[llength $stack]} {
            set stack [lassign $stack a]
            for {set b 0} {$b < $count} {incr b} {
                if {[lindex $piece $b] >= 0} continue
                if {[pse_guide_joined [lindex $boxes $a] [lindex $boxes $b]]} {
                    lset piece $b $pieces
                    lappend stack $b
                }
            }
        }
        incr pieces
    }
    # Grow the first piece (the driver's) until it holds every box
    set legs {}
    set main [lindex $piece 0]
    while {1} {
        set best {}
        for {set a 0} {$a < $count} {incr a} {
            if {[lindex $piece $a] != $main} continue
            for {set b 0} {$b < $count} {incr b} {
                if {[lindex $piece $b] == $main} continue
                set gap [pse_guide_gap [lindex $boxes $a] [lindex $boxes $b]]
                if {![llength $best] || $gap < [lindex $best 0]} {
                    set best [list $gap $a $b]
                }
            }
        }
        if {![llength $best]} break
        lassign $best gap a b
        lassign [pse_guide_nearest $xs $ys [lindex $boxes $a] [lindex $boxes $b]] ia ja
        lassign [pse_guide_nearest $xs $ys [lindex $boxes $b] [lindex $boxes $a]] ib jb
        set j0 [expr {min($ja, $jb)}]
        set j1 [expr {max($ja, $jb) + 1}]
        set i0 [expr {min($ia, $ib)}]
        set i1 [expr {max($ia, $ib) + 1}]
        lappend legs [list [lindex $xs $ia] [lindex $ys $j0] [lindex $xs [expr {$ia + 1}]] [lindex $ys $j1] 7 7]
        lappend legs [list [lindex $xs $i0] [lindex $ys $jb] [lindex $xs $i1] [lindex $ys [expr {$jb + 1}]] 6 6]
        set other [lindex $piece $b]
        for {set k 0} {$k < $count} {incr k} {
            if {[lindex $piece $k] == $other} {
                lset piece $k $main
            }
        }
    }
    return $legs
}

# With a list of net names, only those nets are done.
proc pse_clock_guides {{only {}}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set xs [lsort -integer -unique [$grid getGridX]]
    set ys [lsort -integer -unique [$grid getGridY]]
    set layers [dict create]
    foreach level {1 2 3 4 5 6 7} {
        dict set layers $level [$tech findRoutingLayer $level]
    }

    set nets 0
    set legs 0
    set without 0
    set combs 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![pse_guide_is_trunk $net]} continue
        if {[llength $only] && [$net getName] ni $only} continue
        set upper {}
        set old {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set level [[$guide getLayer] getRoutingLevel]
            if {$level >= 6} {
                lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $level $level]
            } else {
                lappend old $guide
            }
        }
        # Global route cells of the pins, the driver's first
        set cells {}
        set driver {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set cell [list [pse_guide_cell $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
                           [pse_guide_cell $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
            if {[$iterm isOutputSignal]} {
                set driver $cell
            } else {
                lappend cells $cell
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set driver [list [pse_guide_cell $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
                             [pse_guide_cell $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
        if {![llength $driver] || ![llength $cells]} continue
        set cells [concat [list $driver] [lsearch -all -inline -not -exact [lsort -unique $cells] $driver]]
        set is [lmap c $cells {lindex $c 0}]
        set js [lmap c $cells {lindex $c 1}]
        set span [expr {max([tcl::mathfunc::max {*}$is] - [tcl::mathfunc::min {*}$is],
                            [tcl::mathfunc::max {*}$js] - [tcl::mathfunc::min {*}$js])}]
        if {![llength $upper]} {
            # A net that the global router kept below M6 altogether; one whose
            # pins lie within a few cells of each other (a delay buffer's hop
            # to its gate) stays so. The others get M6 and M7 legs between
            # their pins' cells.
            if {$span < $::pse_guide_local_cells} {
                incr without
                continue
            }
            incr combs
        }
        # The pins' cells on every layer up to M7, then the upper boxes
        set boxes {}
        foreach cell $cells {
            lassign $cell i j
            lappend boxes [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]] 1 7]
        }
        set boxes [concat $boxes $upper]
        set new_legs [pse_guide_join $xs $ys $boxes]
        foreach guide $old {
            odb::dbGuide_destroy $guide
        }
        foreach box [lrange $boxes 0 [expr {[llength $cells] - 1}]] {
            lassign $box x0 y0 x1 y1
            set rect [odb::new_Rect $x0 $y0 $x1 $y1]
            foreach level {1 2 3 4 5 6 7} {
                set layer [dict get $layers $level]
                set guide [odb::dbGuide_create $net $layer $layer $rect 0]
                $guide setIsConnectedToTerm 1
            }
        }
        foreach box $new_legs {
            lassign $box x0 y0 x1 y1 level
            set layer [dict get $layers $level]
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        incr legs [llength $new_legs]
        incr nets
    }
    puts "clock_guides: $nets trunk nets with pin access guides on their pins' cells and $legs M6 or M7 legs, $combs of them with no M6 or M7 guide before, $without local nets left as they were"
    return [list $nets $legs $combs $without]
}
