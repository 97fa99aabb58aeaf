# ============================================================================
# cts_pre.tcl : clock trunk, region taps and leaf drivers
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# Clock nets are routed on M6 and M7, so the tree is built for their wires.
set_wire_rc -clock -layer M6

proc pse_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "cts_pre: no master $name"
    }
    return $master
}

# A clock buffer at a point in microns, driving a new net
proc pse_clock_buffer {master name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]
    $inst setLocation [expr {[pse_dbu $x] - $half_width}] [expr {[pse_dbu $y] - $half_height}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc pse_output_net {inst} {
    return [[$inst findITerm Y] getNet]
}

proc pse_mean_point {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set leaf_master  [pse_master $::env(PSE_CLOCK_LEAF_CELL)]
set tap_master   [pse_master $::env(PSE_CLOCK_TAP_CELL)]
set group_limit  $::env(PSE_GATE_GROUP)
set group_span   [pse_dbu $::env(PSE_GATE_SPAN)]

# ----------------------------------------------------------------------------
# Leaf drivers of ungated registers
# ----------------------------------------------------------------------------

# Every register and macro sits exactly one driver below its region's tree:
# a clock gate clone, or a leaf buffer for the registers that no gate drives.
# Without this the tree builder puts the gates on one tree and the free
# registers on another, and their arrivals differed by a gate's delay.
set leaf_count 0
foreach port {clk apb_pclk} {
    set root [[$block findBTerm $port] getNet]
    set free {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        lappend free $iterm
    }
    dict for {region members} [pse_sinks_by_region $free] {
        foreach group [pse_split_group $members $group_limit $group_span] {
            set points [lmap sink $group {list [pse_microns [lindex $sink 1]] [pse_microns [lindex $sink 2]]}]
            set leaf [pse_clock_buffer $leaf_master clkleaf_${port}_$leaf_count {*}[pse_mean_point $points] $root]
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect [pse_output_net $leaf]
            }
            incr leaf_count
        }
    }
}

# ----------------------------------------------------------------------------
# Leaf drivers of the macros
# ----------------------------------------------------------------------------

# Each macro's clock pin gets a leaf buffer beside it, outside the halo, so
# that the macro is clocked with its registers and not from a tree of its own.
set macro_offset [expr {$::pse_macro_halo + 1.0}]
dict for {role macro} [pse_macros] {
    set iterm [$macro findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "cts_pre: [$macro getName] has no clock"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [pse_microns $pin_x]
    lassign [pse_centre $macro] centre_x
    set x [expr {$pin_x < $centre_x ? $pin_x - $macro_offset - 1.0 : $pin_x + $macro_offset + 1.0}]
    set leaf [pse_clock_buffer $leaf_master clkleaf_$role $x [pse_microns $pin_y] $net]
    $iterm disconnect
    $iterm connect [pse_output_net $leaf]
    incr leaf_count
}
puts "cts_pre: $leaf_count leaf buffers"

# ----------------------------------------------------------------------------
# Region taps of clk
# ----------------------------------------------------------------------------

# The tree builder then builds one tree under each tap, from the tap's
# drivers only, so that none of its clusters spans a macro or a tier gap.
set root [[$block findBTerm clk] getNet]
set drivers {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
        lappend drivers $iterm
    }
}
# The port band and the west of the south tier hold the most drivers, and
# their trees were one or two levels deeper than the others, so their taps
# are split again at the macro columns.
proc pse_tap_region {region x} {
    set bounds [pse_clock_bounds]
    if {$region ni {north south_west}} {
        return $region
    }
    set tier [lindex [split $region _] 0]
    if {$x < [dict get $bounds pair_split]} {
        return ${tier}_west
    }
    if {$region eq "north" && $x >= [dict get $bounds map_split]} {
        return north_east
    }
    return ${tier}_middle
}

set regions [dict create]
dict for {region members} [pse_sinks_by_region $drivers] {
    foreach sink $members {
        dict lappend regions [pse_tap_region $region [pse_microns [lindex $sink 1]]] $sink
    }
}
set taps [dict create]
dict for {region members} $regions {
    set points [lmap sink $members {list [pse_microns [lindex $sink 1]] [pse_microns [lindex $sink 2]]}]
    set tap [pse_clock_buffer $tap_master clktap_$region {*}[pse_mean_point $points] $root]
    foreach sink $members {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect [pse_output_net $tap]
    }
    dict set taps $region $tap
    puts [format "cts_pre: region %-13s %4d drivers, tap at %6.1f %6.1f" $region [llength $members] \
        {*}[pse_centre $tap]]
}

# ----------------------------------------------------------------------------
# Trunk of clk
# ----------------------------------------------------------------------------

# The clk pin sits at the north end of the west edge, about 250 um from the
# middle of the taps. The taps stand in four tiers (north, bank0, bank1,
# south), and the trunk is built by hand from the floorplan: a tier buffer at
# the middle of each tier's taps drives them, a branch buffer between two
# neighbouring tiers drives their tier buffers, a hub between the branch
# buffers drives both, and a root buffer at the pin with repeaters on the
# straight line carries the clock to the hub, a repeater every
# PSE_CLOCK_TRUNK_SPAN um. Every trunk buffer stands at a free point outside
# the macros' halos. Runs route-5 to route-6e let the tree builder build the
# trunk from the last repeater to the taps instead: it put six taps up to
# 208 um apart on one buffer, and repeaters at a 60 um span made 18 stages
# between the clk pin and the cache capture registers (about 840 ps at SS
# in route-6e's sign-off). The routing layers of the grade put the trunk on
# M6 and M7.

# A point outside every macro's halo: a point inside one moves to the nearest
# edge outside it
proc pse_free_point {x y} {
    set margin [expr {$::pse_macro_halo + 1.0}]
    dict for {role macro} [pse_macros] {
        lassign [pse_box $macro] x0 y0 x1 y1
        set x0 [expr {$x0 - $margin}]
        set y0 [expr {$y0 - $margin}]
        set x1 [expr {$x1 + $margin}]
        set y1 [expr {$y1 + $margin}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# Moves an input pin to a net, and removes the net that it leaves when that
# has no pin left
proc pse_reconnect {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL" && [$old getITermCount] == 0 && [$old getBTermCount] == 0} {
        odb::dbNet_destroy $old
    }
}

# A trunk buffer at a free point near x y, driving the input pins of loads
proc pse_trunk_buffer {name x y loads} {
    set master [pse_master $::env(PSE_CLOCK_TRUNK_CELL)]
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block ${name}_in]
    $net setSigType CLOCK
    set inst [pse_clock_buffer $master $name {*}[pse_free_point $x $y] $net]
    foreach load $loads {
        pse_reconnect [$load findITerm A] [pse_output_net $inst]
    }
    return $inst
}

# Tiers from north to south, each with its taps
set tiers [dict create]
dict for {region tap} $taps {
    dict lappend tiers [lindex [split $region _] 0] $tap
}
set tier_buffers {}
dict for {tier members} $tiers {
    lassign [pse_mean_point [lmap tap $members {pse_centre $tap}]] x y
    lappend tier_buffers [list [pse_trunk_buffer clktier_$tier $x $y $members] $y]
    puts [format "cts_pre: tier %-6s %d taps, buffer at %6.1f %6.1f" $tier [llength $members] \
        {*}[pse_centre [lindex $tier_buffers end 0]]]
}
set tier_buffers [lmap entry [lsort -real -decreasing -index 1 $tier_buffers] {lindex $entry 0}]

# Branch buffers over neighbouring tiers, and the hub over the branches
set branches {}
for {set index 0} {$index < [llength $tier_buffers]} {incr index 2} {
    set pair [lrange $tier_buffers $index [expr {$index + 1}]]
    lassign [pse_mean_point [lmap inst $pair {pse_centre $inst}]] x y
    lappend branches [pse_trunk_buffer clkbranch_[expr {$index / 2}] $x $y $pair]
}
lassign [pse_mean_point [lmap inst $branches {pse_centre $inst}]] to_x to_y
set hub [pse_trunk_buffer clkhub $to_x $to_y $branches]
lassign [pse_centre $hub] to_x to_y

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [pse_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set from_x [expr {[pse_microns [[$block getCoreArea] xMin]] + 2.0}]

set trunk_master [pse_master $::env(PSE_CLOCK_TRUNK_CELL)]
set length [expr {abs($to_x - $from_x) + abs($to_y - $pin_y)}]
set count [expr {max(0, int(ceil($length / $::env(PSE_CLOCK_TRUNK_SPAN))) - 1)}]
set trunk [pse_clock_buffer $trunk_master clktrunk_root $from_x $pin_y $root]
for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set trunk [pse_clock_buffer $trunk_master clktrunk_$step \
        {*}[pse_free_point [expr {$from_x + ($to_x - $from_x) * $fraction}] \
        [expr {$pin_y + ($to_y - $pin_y) * $fraction}]] [pse_output_net $trunk]]
}
pse_reconnect [$hub findITerm A] [pse_output_net $trunk]
puts [format "cts_pre: trunk of %d buffers from the clk pin to the hub at %.1f %.1f, %d branches, %d tiers" \
    [expr {$count + 1}] $to_x $to_y [llength $branches] [llength $tier_buffers]]
global_connect

# ----------------------------------------------------------------------------
# Root buffer of apb_pclk
# ----------------------------------------------------------------------------

# The port's driving cell alone reached the tree's first buffer over a long
# wire, at 101 ps of transition at SS on the dry run's tree against the
# 45 ps clock limit. A buffer at the pin drives that wire instead. The tree
# builder moves the driver of each net that it builds to the net's root, so
# the buffer at the pin drives a second one that heads the tree.
set apb_port [$block findBTerm apb_pclk]
set apb_net [$apb_port getNet]
set apb_box [[lindex [$apb_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set apb_x [pse_microns [expr {([$apb_box xMin] + [$apb_box xMax]) / 2}]]
set apb_y [pse_microns [expr {([$apb_box yMin] + [$apb_box yMax]) / 2}]]
set apb_x [expr {min(max($apb_x, [pse_microns [$core xMin]] + 2.0), [pse_microns [$core xMax]] - 2.0)}]
set apb_y [expr {min(max($apb_y, [pse_microns [$core yMin]] + 2.0), [pse_microns [$core yMax]] - 2.0)}]
set apb_loads {}
foreach iterm [$apb_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend apb_loads $iterm
    }
}
set apb_root [pse_clock_buffer $trunk_master clktrunk_apb_pclk $apb_x $apb_y $apb_net]
set apb_head [pse_clock_buffer $trunk_master clktrunk_apb_pclk_head $apb_x $apb_y [pse_output_net $apb_root]]
foreach iterm $apb_loads {
    $iterm disconnect
    $iterm connect [pse_output_net $apb_head]
}
set apb_tree_net [[pse_output_net $apb_head] getName]
puts [format "cts_pre: apb_pclk root buffer at %.1f %.1f, %d loads" $apb_x $apb_y [llength $apb_loads]]
global_connect

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------

# A tree under each region tap and a tree under the APB clock. Every sink is
# now a driver of the same kind, so no insertion delay is modelled.
set tap_nets [lmap tap [dict values $taps] {[pse_output_net $tap] getName}]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -no_insertion_delay -clk_nets [list [concat $tap_nets $apb_tree_net]]]
puts "cts_pre: clock_tree_synthesis $::env(CTS_ARGS)"
