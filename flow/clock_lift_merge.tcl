# ============================================================================
# clock_lift_merge.tcl : the clock trunk lift's merge, with each merged net's
# wire written again in the router's form
# ============================================================================

# Runs on the database that the lift's trunk router run wrote (PSE_LIFT_IN)
# and writes PSE_LIFT_OUT. It fails where either router run of the lift left
# a violation (PSE_LIFT_DRC lists both reports), as the merge phase of
# flow/clock_lift.tcl does, and then:
#   - merges with that file's procedure: the M6 block pins go, the pins
#     rejoin their nets, and each stub's wire and its M6 rectangle (a patch)
#     join the trunk net's wire;
#   - writes each merged net's wire again (pse_lift_normalize): a stub's top
#     M6 segment, the patch and the trunk's M6 segment often lie on one track
#     over one another. The extractor does not join such stacked segments
#     reliably: on run route-16's final database, 23 of the 311 merged nets
#     had a stub apart from the rest of the net in the sign-off extraction
#     (32 pins), though their shapes touch. Segments of one layer, track and
#     width that overlap or touch become one interval, split at the centres
#     of the vias on the track; a via drawn twice at one point is drawn once;
#     the router's minimum-area patches are kept as they are; each piece
#     becomes a path of its own, as the router writes its wires.
#     On a scratch extraction of route-16's trunk-routed database after the
#     merge (only the merged nets' wires kept), this left no pin apart in
#     any of the 311 nets, against the same 32 pins without it;
#   - fails where a merged net is not one piece with all its pins, by shapes
#     (pse_lift_pieces), after the rewrite.
# The merged stubs can break router rules where the trunk router run, which
# does not see them (they are set aside during it), drew beside them; the
# merge does not repair that.

unset -nocomplain ::env(PSE_LIFT_PHASE)
source [file join [file dirname [info script]] clock_lift.tcl]

# The rectangle patches of a wire (the router's minimum-area patches), which
# the path iterator does not return: each as {layer x y dx1 dy1 dx2 dy2},
# the point being the one that the patch's offsets count from. The decoder
# gives each patch's layer and point, and the wire's opcode array its
# offsets (an opcode of 14 in the low five bits, its datum the first offset,
# the three following entries the others), in the same order.
proc pse_lift_patches {wire} {
    set places {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_RECT} {
            lassign [$decoder getPoint] x y
            lappend places [list [$decoder getLayer] $x $y]
        }
    }
    set offsets {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            if {$i + 3 >= $length} {
                error "clock_lift_merge: a patch of [[$wire getNet] getName] ends the wire's data"
            }
            for {set k 1} {$k <= 3} {incr k} {
                if {([$wire getOpcode [expr {$i + $k}]] & 31) != 11} {
                    error "clock_lift_merge: a patch of [[$wire getNet] getName] lacks its offsets"
                }
            }
            lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
            incr i 3
        }
    }
    if {[llength $places] != [llength $offsets]} {
        error "clock_lift_merge: [[$wire getNet] getName]: [llength $places] patches decoded, [llength $offsets] in the opcode array"
    }
    set patches {}
    foreach place $places offset $offsets {
        lassign $offset dx1 dy1 dx2 dy2
        if {$dx1 >= $dx2 || $dy1 >= $dy2} {
            error "clock_lift_merge: [[$wire getNet] getName] has a patch of offsets $offset"
        }
        lappend patches [concat $place $offset]
    }
    return $patches
}

# Write a net's wire again from its shapes: collinear segments of one layer,
# track and width that overlap or touch are joined, split at via centres on
# the track, and every piece, every patch and every distinct via is a path
# of its own.
# Returns the count of paths written.
proc pse_lift_normalize {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set segments [dict create]
    set vias [dict create]
    set rule NULL
    set patches [pse_lift_patches $wire]
    set iterator [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        if {[$path cget -rule] ne "NULL"} {
            set rule [$path cget -rule]
        }
        while {[$iterator getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set tech 1
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                    set tech 0
                }
                lassign [$shape getViaXY] vx vy
                dict set vias [list $via $tech $vx $vy] 1
                continue
            }
            set layer [$piece cget -layer]
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            # A square piece takes the layer's preferred direction
            set dx [expr {$x1 - $x0}]
            set dy [expr {$y1 - $y0}]
            if {$dx > $dy || ($dx == $dy && [$layer getDirection] eq "HORIZONTAL")} {
                dict lappend segments [list $layer H [expr {$y0 + $y1}] $dy] [list $x0 $x1]
            } else {
                dict lappend segments [list $layer V [expr {$x0 + $x1}] $dx] [list $y0 $y1]
            }
        }
    }
    # Via centres by routing layer
    set centres [dict create]
    foreach key [dict keys $vias] {
        lassign $key via tech vx vy
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
                dict lappend centres $layer [list $vx $vy]
            }
        }
    }
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set count 0
    dict for {key intervals} $segments {
        lassign $key layer direction twice width
        if {$twice % 2 || $width % 2} {
            error "clock_lift_merge: [$net getName] has a [$layer getName] segment off the database grid"
        }
        set centre [expr {$twice / 2}]
        set half [expr {$width / 2}]
        set merged {}
        foreach interval [lsort -integer -index 0 $intervals] {
            lassign $interval a b
            if {[llength $merged] && $a <= [lindex $merged end 1]} {
                if {$b > [lindex $merged end 1]} {
                    lset merged end 1 $b
                }
            } else {
                lappend merged [list $a $b]
            }
        }
        set splits {}
        if {[dict exists $centres $layer]} {
            foreach point [dict get $centres $layer] {
                lassign $point vx vy
                if {$direction eq "H" && $vy == $centre} {
                    lappend splits $vx
                }
                if {$direction eq "V" && $vx == $centre} {
                    lappend splits $vy
                }
            }
        }
        set splits [lsort -integer -unique $splits]
        foreach interval $merged {
            lassign $interval a b
            # Centreline ends, with the half width beyond them; a piece
            # shorter than the width keeps its ends and no extension.
            set first [expr {$a + $half}]
            set last  [expr {$b - $half}]
            set extension $half
            if {$last < $first} {
                set first $a
                set last $b
                set extension 0
            }
            set stops [list $first]
            foreach split $splits {
                if {$split > $first && $split < $last} {
                    lappend stops $split
                }
            }
            lappend stops $last
            set n [llength $stops]
            for {set i 0} {$i + 1 < $n} {incr i} {
                set p0 [lindex $stops $i]
                set p1 [lindex $stops [expr {$i + 1}]]
                set e0 [expr {$i == 0 ? $extension : 0}]
                set e1 [expr {$i + 2 == $n ? $extension : 0}]
                if {$rule ne "NULL"} {
                    $encoder newPath $layer ROUTED $rule
                } else {
                    $encoder newPath $layer ROUTED
                }
                # addPoint x y extension
                if {$direction eq "H"} {
                    $encoder addPoint $p0 $centre $e0
                    $encoder addPoint $p1 $centre $e1
                } else {
                    $encoder addPoint $centre $p0 $e0
                    $encoder addPoint $centre $p1 $e1
                }
                incr count
            }
        }
    }
    foreach patch $patches {
        lassign $patch layer x y dx1 dy1 dx2 dy2
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
        incr count
    }
    foreach key [dict keys $vias] {
        lassign $key via tech vx vy
        $encoder newPath [$via getBottomLayer] ROUTED
        $encoder addPoint $vx $vy
        if {$tech} {
            $encoder addTechVia $via
        } else {
            $encoder addVia $via
        }
        incr count
    }
    $encoder end
    return $count
}

# The merge, then the rewrite of each merged net. Returns the count of nets
# without trunk wires or not one piece with their pins.
proc pse_lift_merge_normalized {} {
    set block [ord::get_db_block]
    set names {}
    foreach net [$block getNets] {
        if {[odb::dbStringProperty_find $net pse_lift_pins] ne "NULL"} {
            lappend names [$net getName]
        }
    }
    set open [pse_lift_merge]
    set apart 0
    set paths 0
    foreach name $names {
        set net [$block findNet $name]
        incr paths [pse_lift_normalize $net]
        lassign [pse_lift_pieces $net] pieces outside
        if {$pieces != 1 || $outside} {
            puts "clock_lift_merge: $name is not one piece with its pins after the rewrite ($pieces pieces, $outside pins apart)"
            incr apart
        }
    }
    puts "clock_lift_merge: [llength $names] merged nets written again in $paths paths; $apart not one piece with their pins"
    return [expr {$open + $apart}]
}

if {[info exists ::env(PSE_LIFT_IN)]} {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design $::env(PSE_LIFT_IN) 5_1_grt.sdc
    foreach report $::env(PSE_LIFT_DRC) {
        set count [pse_lift_violations [file join $::env(REPORTS_DIR) $report]]
        puts "clock_lift_merge: $report, $count violations"
        if {$count} {
            error "clock_lift_merge: the router left $count violations ($report)"
        }
    }
    if {[pse_lift_merge_normalized]} {
        error "clock_lift_merge: trunk nets without wires or not joined to their pins after the merge"
    }
    set left [pse_lift_failing_nets]
    puts "clock_lift_merge: after the merge, [llength $left] trunk nets with wire below M6 beyond pin access"
    foreach net $left {
        puts [format "clock_lift_merge: left %s, %.3f um" [$net getName] [pse_lift_off_layer $net]]
    }
    orfs_write_db [file join $::env(RESULTS_DIR) $::env(PSE_LIFT_OUT)]
}
