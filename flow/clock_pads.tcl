# ============================================================================
# clock_pads.tcl : leaf delay buffers beside the pins that they drive
# ============================================================================

# A leaf delay buffer (clkpad_leaf_*) drives one clock gate or leaf buffer.
# Its net is a trunk net of the clock route, which must stay on M6 and M7
# apart from pin access within 1.0 um of a pin. A hop of a micron or two gets
# no M6 or M7 guide in the global route, so it runs on M2 to M5. In run
# route-12, each of the 113 failing hops of this kind had a gap of 1.0 um or
# more between the boxes of the buffer's output pin and its load pin, in x or
# in y (mostly a vertical M3 run over four to eleven rows), and every hop whose
# gaps were both under 1.0 um passed. The buffers are inserted at the load pin
# and the legaliser moves them to the nearest free sites, which beside a
# clock gate can lie several rows away.
#
# pse_pull_pads moves each such buffer whose output pin box lies farther than
# the reach from its load pin box, in x or in y, onto sites in the load's row
# or the three rows on either side, where the sum of the gaps is least, without
# overlapping a fixed cell or another clock cell. It then holds every leaf
# delay buffer and its load fixed (FIRM) and legalises, so that the legaliser
# moves only the logic cells that the moved buffers overlap. Each held cell
# gets its status back.

# Rows by their y origin: a dict of y to {row x0 x1 orient}
proc pse_pad_rows {block} {
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list $row [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $rows
}

# Placed instances by row y origin: {x0 x1 inst fixed}, where fixed also
# marks a clock cell (a clock gate, or a tree cell named clk*), so that a
# moved buffer never displaces another part of the tree
proc pse_pad_occupancy {block} {
    set occupancy [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        # Fixed cells and clock cells are never overlapped
        set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}
            || [string match clk* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]}]
        dict lappend occupancy [$box yMin] [list [$box xMin] [$box xMax] $inst $fixed]
    }
    return $occupancy
}

# Box of a master's pin relative to its origin, for an orientation
proc pse_pad_pin_box {master pin orient} {
    set box [[$master findMTerm $pin] getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$orient eq "MX"} {
        set y0 [expr {[$master getHeight] - [$box yMax]}]
        set y1 [expr {[$master getHeight] - [$box yMin]}]
    }
    return [list [$box xMin] $y0 [$box xMax] $y1]
}

# Gaps in x and in y between two boxes {x0 y0 x1 y1}, zero where they overlap
proc pse_pad_gaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}] \
                 [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]]
}

proc pse_pad_box {iterm} {
    set box [$iterm getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pse_pull_pads {reach_um} {
    set block [ord::get_db_block]
    set reach [pse_dbu $reach_um]
    set rows [pse_pad_rows $block]
    set occupancy [pse_pad_occupancy $block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]

    # Each buffer that is too far from its load
    set far {}
    set before {}
    foreach inst [$block getInsts] {
        if {![string match clkpad_leaf_* [$inst getName]]} continue
        set output [$inst findITerm Y]
        set loads [lsearch -all -inline -not [lmap iterm [[$output getNet] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
        if {[llength $loads] != 1} {
            error "clock_pads: [$inst getName] drives [llength $loads] pins, not one"
        }
        set load [lindex $loads 0]
        lassign [pse_pad_gaps [pse_pad_box $output] [pse_pad_box $load]] gx gy
        lappend before [expr {max($gx, $gy)}]
        if {max($gx, $gy) > $reach} {
            lappend far [list $inst $load]
        }
    }

    # Boxes claimed by moved buffers and by their loads, which stay put
    set claimed [dict create]
    foreach pair $far {
        set box [[[lindex $pair 1] getInst] getBBox]
        dict lappend claimed [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set moved {}
    set worst 0
    foreach pair $far {
        lassign $pair inst load
        set master [$inst getMaster]
        set width [$master getWidth]
        set load_inst [$load getInst]
        set load_box [$load_inst getBBox]
        set load_pin [pse_pad_box $load]
        lassign $load_pin lx0 ly0 lx1 ly1
        set lx [expr {($lx0 + $lx1) / 2}]
        set best {}
        foreach dy [list 0 $height -$height [expr {2 * $height}] [expr {-2 * $height}] \
                [expr {3 * $height}] [expr {-3 * $height}]] {
            set y [expr {[$load_box yMin] + $dy}]
            if {![dict exists $rows $y]} continue
            foreach entry [dict get $rows $y] {
                lassign $entry row x0 x1 orient
                set pin [pse_pad_pin_box $master Y $orient]
                set ox [expr {([lindex $pin 0] + [lindex $pin 2]) / 2}]
                # Beside the load in its own row, else under or over its pin
                if {$dy == 0} {
                    set xs [list [expr {[$load_box xMin] - $width}] [$load_box xMax]]
                } else {
                    set centre [expr {$x0 + round(double($lx - $ox - $x0) / $site_width) * $site_width}]
                    set xs {}
                    foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
                        lappend xs [expr {$centre + $step * $site_width}]
                    }
                }
                foreach x $xs {
                    if {$x < $x0 || $x + $width > $x1} continue
                    # No overlap with a fixed cell, a claimed box or the load
                    set blocked 0
                    set overlap 0
                    if {[dict exists $occupancy $y]} {
                        foreach cell [dict get $occupancy $y] {
                            lassign $cell cx0 cx1 other fixed
                            if {$cx1 <= $x || $cx0 >= $x + $width} continue
                            if {$fixed || $other eq $load_inst} {
                                set blocked 1
                                break
                            }
                            incr overlap [expr {min($cx1, $x + $width) - max($cx0, $x)}]
                        }
                    }
                    if {!$blocked && [dict exists $claimed $y]} {
                        foreach box [dict get $claimed $y] {
                            lassign $box cx0 cx1
                            if {$cx1 > $x && $cx0 < $x + $width} {
                                set blocked 1
                                break
                            }
                        }
                    }
                    if {$blocked} continue
                    lassign $pin px0 py0 px1 py1
                    lassign [pse_pad_gaps [list [expr {$x + $px0}] [expr {$y + $py0}] [expr {$x + $px1}] [expr {$y + $py1}]] \
                        $load_pin] gx gy
                    set distance [expr {$gx + $gy}]
                    # Within half the reach, the least overlap wins; beyond it, the least gap
                    set key [expr {max($gx, $gy) <= $reach / 2 ? [list 0 $overlap $distance] : [list 1 $distance $overlap]}]
                    if {![llength $best] || [pse_pad_key_less $key [lindex $best 0]]} {
                        set best [list $key $x $y $orient $distance]
                    }
                }
            }
        }
        if {![llength $best]} {
            puts "clock_pads: no free sites near [$load_inst getName] for [$inst getName]"
            continue
        }
        lassign $best key x y orient distance
        $inst setOrient $orient
        $inst setLocation $x $y
        dict lappend claimed $y [list $x [expr {$x + $width}]]
        lappend moved $inst
        set worst [expr {max($worst, $distance)}]
    }

    # Every leaf delay buffer and its load stay where they are while the
    # legaliser clears the moved buffers' sites
    set status [dict create]
    set held {}
    foreach inst [$block getInsts] {
        if {![string match clkpad_leaf_* [$inst getName]]} continue
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend held [$iterm getInst]
            }
        }
        lappend held $inst
    }
    foreach load $held {
        if {[dict exists $status $load]} continue
        dict set status $load [$load getPlacementStatus]
        $load setPlacementStatus FIRM
    }
    if {[llength $moved]} {
        detailed_placement
    }
    dict for {load was} $status {
        $load setPlacementStatus $was
    }
    puts [format "clock_pads: %d of %d leaf delay buffers had a pin gap over %.2f um to their load pin; %d moved, the largest gap sum now %.3f um" \
        [llength $far] [llength $before] $reach_um [llength $moved] [pse_microns $worst]]
    return [list [llength $far] [llength $moved]]
}

proc pse_pad_key_less {a b} {
    foreach x $a y $b {
        if {$x < $y} { return 1 }
        if {$x > $y} { return 0 }
    }
    return 0
}

# Largest pin gap, x or y, from every leaf delay buffer to its load, in um
proc pse_pad_distances {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkpad_leaf_* [$inst getName]]} continue
        set output [$inst findITerm Y]
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [pse_pad_gaps [pse_pad_box $output] [pse_pad_box $iterm]] gx gy
            lappend result [list [$inst getName] [pse_microns [expr {max($gx, $gy)}]]]
        }
    }
    return $result
}
