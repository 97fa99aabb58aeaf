# ============================================================================
# route_pre.tcl : V1 keep-outs around the in-cell cuts of clock gate pins, and
# the clock trunk nets' guides on their pins' cells
# ============================================================================

# Sign-off's deck checks V1 corner-to-corner spacing of 23 nm where both cuts
# have a 5 nm M2 end-cap (V1.S.2). The kit's technology LEF gives the router
# only the 18 nm V1 spacing, so its VIA12 on a clock gate's CLK pin could land
# beside the cut that the cell draws in that pin. Runs route-3 and route-5 had
# their only markers (two each) at ICGx8DC cells. A V1 obstruction bloated by
# PSE_V1_KEEPOUT_BLOAT around each such cut keeps router cuts 18 nm from the
# bloated box, so at least 18 nm plus the bloat from the cell's cut.

set block [ord::get_db_block]
set v1 [[ord::get_db_tech] findLayer V1]
set bloat $::env(PSE_V1_KEEPOUT_BLOAT)
set keepouts 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $::env(PSE_V1_KEEPOUT_MASTERS) [$master getName]]} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "route: unexpected orientation $orient of [$inst getName]"
    }
    set bbox [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $::env(PSE_V1_KEEPOUT_TERM)} continue
        foreach mpin [$mterm getMPins] {
            foreach cut [$mpin getGeometry] {
                set layer [$cut getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "V1"} continue
                set x0 [expr {[$cut xMin] - $bloat}]
                set x1 [expr {[$cut xMax] + $bloat}]
                set y0 [expr {[$cut yMin] - $bloat}]
                set y1 [expr {[$cut yMax] + $bloat}]
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                set llx [$bbox xMin]
                set lly [$bbox yMin]
                odb::dbObstruction_create $block $v1 [expr {$llx + $x0}] [expr {$lly + $y0}] \
                    [expr {$llx + $x1}] [expr {$lly + $y1}]
                incr keepouts
            }
        }
    }
}
puts "route: $keepouts V1 keep-outs at clock gate pin cuts"

# The clock trunk nets' M1 to M5 guides are cut down to their pins' global
# route cells, and joined by M6 and M7 legs where needed (flow/clock_guides.tcl).
source [file join [file dirname [info script]] clock_guides.tcl]
pse_clock_guides
