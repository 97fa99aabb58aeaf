# ============================================================================
# cts.tcl : clock balance, input delays and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets follow the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
source $::env(PSE_SDC_FILE)
estimate_parasitics -placement
if {[info exists ::env(PSE_CTS_SNAPSHOT)]} {
    write_db $::env(PSE_CTS_SNAPSHOT)
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Late arrival in ps of the rising clock at a pin, over both corners
proc pse_arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "cts: no pin $name"
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        error "cts: no clock arrival at $name"
    }
    return [expr {[$path arrival] * 1e12}]
}

# Clock port at the top of the tree above a pin
proc pse_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# Clock region of a leaf driver: the name of the region tap above it
proc pse_leaf_region {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[regexp {^clktap_(.*)$} [$inst getName] -> region]} {
            return $region
        }
        set net [[$inst findITerm A] getNet]
    }
    error "cts: no region tap above [[$iterm getInst] getName]"
}

# Leaf drivers of clk: the clock gate clones and the leaf buffers, each with
# the clock pins that it drives
proc pse_leaf_drivers {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set output GCLK
            set input CLK
        } elseif {[string match clkleaf_* [$inst getName]]} {
            set output Y
            set input A
        } else {
            continue
        }
        if {[pse_clock_root [$inst findITerm $input]] ne "clk"} continue
        set sinks {}
        foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        lappend leaves [list $inst $input $sinks $output]
    }
    return $leaves
}

proc pse_mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Arrival of each leaf driver of clk at its output, with its region. The wire from a leaf to its registers spans at most
# PSE_GATE_SPAN um and adds a few ps, alike for every leaf.
proc pse_leaf_arrivals {} {
    sta::worst_slack_cmd max
    set result {}
    foreach leaf [pse_leaf_drivers] {
        lassign $leaf inst input sinks output
        if {![llength $sinks]} continue
        lappend result [list $inst $input [pse_leaf_region [$inst findITerm $input]] \
            [pse_arrival [$inst getName]/$output]]
    }
    return $result
}

# A delay buffer ahead of a pin, beside it
proc pse_pad {pin_name cell prefix} {
    set index [incr ::pse_pad_count]
    set iterm [[ord::get_db_block] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
        -location [list [pse_microns $x] [pse_microns $y]] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net
}
set ::pse_pad_count 0

# Arrivals by region: count, mean, min, max over the leaves' sink means
proc pse_region_table {leaves} {
    set regions [dict create]
    foreach leaf $leaves {
        dict lappend regions [lindex $leaf 2] [lindex $leaf 3]
    }
    set table {}
    foreach region [lsort [dict keys $regions]] {
        set values [dict get $regions $region]
        lappend table [list $region [llength $values] [pse_mean $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return $table
}

proc pse_report_regions {channel title leaves} {
    puts $channel $title
    puts $channel [format "  %-13s %6s %9s %9s %9s %9s" region leaves "mean ps" "min ps" "max ps" "skew ps"]
    foreach row [pse_region_table $leaves] {
        lassign $row region count mean low high
        puts $channel [format "  %-13s %6d %9.1f %9.1f %9.1f %9.1f" $region $count $mean $low $high \
            [expr {$high - $low}]]
    }
}

# ----------------------------------------------------------------------------
# Long clock wires
# ----------------------------------------------------------------------------

# In run route-4 five clock nets had a sink 80 to 168 um from their driver:
# the trunk below its last repeater, and a leaf cluster of the bank1_map
# region whose buffer stood 95 um below its eight clock gates. Their pins
# had transitions of 115 to 179 ps at sign-off against 75. Each such net gets
# a repeater at its sinks' centre, or on the line towards it where the sinks
# lie far apart, until no clock net reaches further than the span. A place
# inside a macro's halo moves to the nearest edge outside it (pse_free_point,
# from flow/cts_pre.tcl).

# Driver point, sinks {pin x y} and farthest sink of a clock net that a cell
# drives, in microns (pse_mean_point comes from flow/cts_pre.tcl, which runs
# first in the same session)
proc pse_clock_net_reach {net} {
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set point [list [pse_microns $x] [pse_microns $y]]
        if {[$iterm isOutputSignal]} {
            set driver $point
        } elseif {[$iterm isInputSignal]} {
            lappend sinks [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {*}$point]
        }
    }
    if {$driver eq "NULL" || ![llength $sinks] || [llength [$net getBTerms]]} {
        return {}
    }
    lassign $driver dx dy
    set far 0.0
    foreach sink $sinks {
        lassign $sink name sx sy
        set far [expr {max($far, abs($sx - $dx) + abs($sy - $dy))}]
    }
    return [list $dx $dy $sinks $far]
}

proc pse_sink_spread {sinks} {
    lassign [pse_mean_point [lmap sink $sinks {lrange $sink 1 2}]] cx cy
    set spread 0.0
    foreach sink $sinks {
        lassign $sink name sx sy
        set spread [expr {max($spread, abs($sx - $cx) + abs($sy - $cy))}]
    }
    return [list $cx $cy $spread]
}

# A point at most a span from x0 y0 on the line to x1 y1
proc pse_towards {x0 y0 x1 y1 span} {
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set fraction [expr {$distance > $span ? $span / $distance : 1.0}]
    return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
}

# Nets of at most three sinks that are all buffer inputs (the trunk, its
# branches and tiers, and the top of the tree builder's trees) may reach
# PSE_CLOCK_TRUNK_SPAN; the others, whose drivers carry many clock pins,
# PSE_CLOCK_NET_SPAN. In run route-6e each trunk stage took 35 to 65 ps at SS
# with 13 to 23 ps of transition against the 45 ps clock limit, and the cache
# capture registers sat 18 stages below the clk pin.
proc pse_net_span {reach} {
    set sinks [lindex $reach 2]
    if {[llength $sinks] > 3} {
        return $::env(PSE_CLOCK_NET_SPAN)
    }
    foreach sink $sinks {
        set pin [lindex $sink 0]
        set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            return $::env(PSE_CLOCK_NET_SPAN)
        }
    }
    return $::env(PSE_CLOCK_TRUNK_SPAN)
}

set repeater_cell $::env(PSE_CLOCK_TRUNK_CELL)
set repeaters 0
for {set pass 0} {$pass < 6} {incr pass} {
    set long {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set reach [pse_clock_net_reach $net]
        if {![llength $reach] || [lindex $reach 3] <= [pse_net_span $reach]} continue
        # Repeaters that a macro pushed further out stay where they are.
        set placed 1
        foreach sink [lindex $reach 2] {
            if {![string match clkrep* [lindex $sink 0]]} {
                set placed 0
            }
        }
        if {$placed} continue
        lappend long $net $reach
    }
    puts "cts: long clock nets pass $pass, [expr {[llength $long] / 2}] nets reach over their span"
    if {![llength $long]} break
    foreach {net reach} $long {
        lassign $reach dx dy sinks far
        set span [pse_net_span $reach]
        lassign [pse_sink_spread $sinks] cx cy spread
        set name [$net getName]
        if {[llength $sinks] == 1 || $spread <= $span / 2.0} {
            # One group: a repeater at its centre, or a span towards it
            set point [pse_towards $dx $dy $cx $cy $span]
            insert_buffer -buffer_cell $repeater_cell -net [get_nets $name] \
                -location [pse_free_point {*}$point] -buffer_name clkrep -net_name clkrep_net
            # The repeater drives the old net.
            [[[[$net getFirstOutput] getInst] findITerm A] getNet] setSigType CLOCK
            incr repeaters
            puts [format "cts: repeater on %s, %d sinks %.1f um away" $name [llength $sinks] $far]
            continue
        }

        # Sinks far apart: a repeater for each half along the wider side
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set wide_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -real -index [expr {$wide_x >= $wide_y ? 1 : 2}] $sinks]
        set middle [expr {[llength $sorted] / 2}]
        foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
            lassign [pse_sink_spread $half] hx hy
            set point [pse_towards $dx $dy $hx $hy $span]
            insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins [lmap sink $half {lindex $sink 0}]] \
                -location [pse_free_point {*}$point] -buffer_name clkrep -net_name clkrep_net
            [[[ord::get_db_block] findITerm [lindex $half 0 0]] getNet] setSigType CLOCK
            incr repeaters
        }
        puts [format "cts: two repeaters on %s, %d sinks up to %.1f um apart" $name [llength $sinks] \
            [expr {2 * $spread}]]
    }
}
if {$repeaters} {
    detailed_placement
    estimate_parasitics -placement
}
set long_left 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set reach [pse_clock_net_reach $net]
    if {[llength $reach] && [lindex $reach 3] > [pse_net_span $reach]} {
        incr long_left
        puts [format "cts: clock net %s still reaches %.1f um" [$net getName] [lindex $reach 3]]
    }
}
puts "cts: $repeaters clock repeaters, $long_left clock nets over their span"

# ----------------------------------------------------------------------------
# Clock nets over the transition limit
# ----------------------------------------------------------------------------

# The tree builder sizes its nets against the Liberty limits only. On run
# route-15's first tree its nets of 11 to 23 clock gates read up to 117 ps
# at SS (estimated wires) against the 45 ps clock limit. A twin of the
# driver takes the farther half of such a net's sinks, and the balance below
# evens out the arrivals that the twins move.
source [file join [file dirname [info script]] clock_twins.tcl]
set ::twins 0
for {set round 0} {$round < 3} {incr round} {
    set before $::twins
    pse_twin_round 0 $::env(PSE_CTS_CLOCK_SLEW_PS) cts
    if {$::twins == $before} break
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $::twins clock buffer twins"

set balance_report [open [file join $reports cts_balance.txt] w]
fconfigure $balance_report -buffering line
pse_report_regions $balance_report "clk leaf arrivals after the tree builder (late, slow corner, placement parasitics)" \
    [pse_leaf_arrivals]

# ----------------------------------------------------------------------------
# Region balance
# ----------------------------------------------------------------------------

# The region trees differ in depth, so each region tap gets delay buffers
# until its mean arrival is within the tolerance of the latest region. A
# pass adds the count that the miss needs at the gain measured so far.
set tolerance $::env(PSE_CLOCK_BALANCE_PS)
set table [pse_region_table [pse_leaf_arrivals]]
set latest [tcl::mathfunc::max {*}[lmap row $table {lindex $row 2}]]
set gain 0.0
for {set pass 0} {$pass < 5} {incr pass} {
    set padded {}
    foreach row $table {
        lassign $row region count mean
        set miss [expr {$latest - $mean}]
        if {$miss <= $tolerance} continue
        set pads [expr {$gain > 0 ? int(($miss + $tolerance / 2.0) / $gain) : 1}]
        if {$pads < 1} continue
        for {set index 0} {$index < $pads} {incr index} {
            pse_pad clktap_$region/A $::env(PSE_CLOCK_REGION_PAD_CELL) clkpad_region
        }
        lappend padded $region $mean $pads
    }
    puts "cts: region balance pass $pass, target [format %.1f $latest] ps, padded {$padded}"
    if {![llength $padded]} break
    estimate_parasitics -placement
    set table [pse_region_table [pse_leaf_arrivals]]
    set gains {}
    foreach {region mean pads} $padded {
        set row [lsearch -inline -index 0 $table $region]
        lappend gains [expr {([lindex $row 2] - $mean) / $pads}]
    }
    set gain [expr {max(3.0, [pse_mean $gains])}]
}

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

# Gates with few registers and the leaf buffers are faster than a full gate,
# so an early leaf gets small buffers ahead of it, up to a high percentile of
# every leaf's arrival. The few later leaves are left as the trees built them.
set leaves [pse_leaf_arrivals]
set sorted [lsort -real [lmap leaf $leaves {lindex $leaf 3}]]
set target [lindex $sorted [expr {int([llength $sorted] * $::env(PSE_CLOCK_LEAF_PERCENTILE) / 100.0)}]]

# A BUFx2 ahead of a leaf gave about 30 ps at SS in run route-4, where a
# first pass of one buffer on every early leaf overshot the target.
set gain 30.0
for {set pass 0} {$pass < 4} {incr pass} {
    set padded {}
    foreach leaf $leaves {
        lassign $leaf inst input region mean
        set miss [expr {$target - $mean}]
        if {$miss <= $tolerance} continue
        set pads [expr {$gain > 0 ? int(($miss + $tolerance / 2.0) / $gain) : 1}]
        if {$pads < 1} continue
        for {set index 0} {$index < $pads} {incr index} {
            pse_pad [$inst getName]/$input $::env(PSE_CLOCK_PAD_CELL) clkpad_leaf
        }
        lappend padded $inst $mean $pads
    }
    puts "cts: leaf balance pass $pass, target [format %.1f $target] ps, [expr {[llength $padded] / 3}] leaves padded"
    if {![llength $padded]} break
    estimate_parasitics -placement
    set leaves [pse_leaf_arrivals]
    set arrivals [dict create]
    foreach leaf $leaves {
        dict set arrivals [[lindex $leaf 0] getName] [lindex $leaf 3]
    }
    set gains {}
    foreach {inst mean pads} $padded {
        lappend gains [expr {([dict get $arrivals [$inst getName]] - $mean) / $pads}]
    }
    set gain [expr {max(3.0, [pse_mean $gains])}]
    puts [format "cts: a leaf delay buffer gains %.1f ps" $gain]
}
detailed_placement

# Each leaf delay buffer goes beside the pin that it drives, so that its hop
# stays within the pin access of the clock route (flow/clock_pads.tcl).
source [file join [file dirname [info script]] clock_pads.tcl]
pse_pull_pads $::env(PSE_CLOCK_PAD_REACH)
estimate_parasitics -placement

set leaves [pse_leaf_arrivals]
pse_report_regions $balance_report "clk leaf arrivals after balancing" $leaves
set means [lmap leaf $leaves {lindex $leaf 3}]
puts $balance_report [format "clk sinks: leaf means %.1f to %.1f ps, %d delay buffers" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $::pse_pad_count]
close $balance_report

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

# Scan hops between leaf drivers were most of the 17,944 hold misses of run
# route-4, so each chain now visits one leaf driver's flops in a row.
source [file join [file dirname [info script]] scan scan_order.tcl]

# The port budgets follow the mean arrival, which the balance moved.
source $::env(PSE_SDC_FILE)
estimate_parasitics -placement

# The reorder joins flops that were not placed side by side: on the place-10
# trial it left 1,213 pins over the transition limit, up to 345 ps on SI pins.
repair_design
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Setup is repaired with the margin that global and detailed routing took
# from the tree's slack in run route-3, with SLVT free as at placement.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $::env(PSE_CTS_SETUP_MARGIN) \
    -repair_tns $::env(PSE_PLACE_TNS_PERCENT) -verbose
set_dont_use $slvt_cells
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Input delays
# ----------------------------------------------------------------------------

# Inputs are held 0 ps after the mean arrival of their clock, and the late
# capture clock of the aged grade then wins against the early data. Each
# input that misses hold gets a chain of delay buffers at its pin, so that
# the delay sits by the port and not in front of every register it reaches.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set pad_cell $::env(PSE_INPUT_PAD_CELL)
unset_dont_use [get_lib_cells */$pad_cell]

proc pse_input_slacks {margin} {
    sta::worst_slack_cmd max
    set slacks [dict create]
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in {clk apb_pclk}} continue
        set slack [get_property $port slack_min]
        if {[string is double -strict $slack] && $slack < $margin} {
            dict set slacks $name $slack
        }
    }
    return $slacks
}

proc pse_input_pad {name cell} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [pse_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [pse_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set index [incr ::pse_input_pads]
    insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] \
        -location [list $x $y] -buffer_name inpad_$index -net_name inpad_${index}_net
}
set ::pse_input_pads 0

# A buffer costs the input's setup path about this many times its hold gain
# (slow against fast corner), and setup keeps a guard.
set setup_cost  2.5
set setup_guard $::env(PSE_CTS_SETUP_MARGIN)

# The first pass puts one buffer on each failing input that has setup room for
# it and measures what a buffer gains; later passes add the count that the
# remaining miss needs. One HB4xp67 gained 93.5 ps of hold at SS in run
# route-5, where a first pass without the room check cost cache_valid 38.8 ps
# of setup.
set first_cost 93.5
proc pse_setup_room {name} {
    set room [get_property [get_ports $name] slack_max]
    return [expr {[string is double -strict $room] ? $room : 1e6}]
}
set failing [pse_input_slacks $hold_margin]
puts "cts: [dict size $failing] inputs below the hold margin"
set padded [dict create]
dict for {name slack} $failing {
    if {[pse_setup_room $name] < $setup_guard + $first_cost} continue
    pse_input_pad $name $pad_cell
    dict set padded $name $slack
}
estimate_parasitics -placement
set after [pse_input_slacks 1e6]
set gains {}
dict for {name slack} $padded {
    if {[dict exists $after $name]} {
        lappend gains [expr {[dict get $after $name] - $slack}]
    }
}
set gain [expr {[llength $gains] ? max(2.0, [pse_mean $gains]) : 10.0}]
puts [format "cts: one input delay buffer gains %.1f ps of hold" $gain]
for {set pass 0} {$pass < 3} {incr pass} {
    set failing [pse_input_slacks $hold_margin]
    if {![dict size $failing]} break
    dict for {name slack} $failing {
        set count [expr {min($::env(PSE_INPUT_PAD_LIMIT), int(ceil(($hold_margin - $slack) / $gain)))}]
        set room [pse_setup_room $name]
        set count [expr {min($count, int(($room - $setup_guard) / ($setup_cost * $gain)))}]
        for {set index 0} {$index < $count} {incr index} {
            pse_input_pad $name $pad_cell
            dict set padded $name $slack
        }
    }
    estimate_parasitics -placement
}
set input_pads $::pse_input_pads
set_dont_use [get_lib_cells */$pad_cell]
puts "cts: $input_pads input delay buffers on [dict size $padded] ports"

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The hold repair is capped and keeps setup: uncapped it placed 23,000
# buffers and stalled (run route-1), and allowed to break setup it put hold
# buffers behind u_member.init_done (first tree of run route-3). A last setup
# pass that removes no buffer mends what sizing can.
# Only the cap may end the repair (RSZ-0060).
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -max_buffer_percent $::env(PSE_HOLD_BUFFER_PERCENT) -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
        error "cts: hold repair failed: $message"
    }
    puts "cts: hold repair stopped at its cap: $message"
}
detailed_placement
estimate_parasitics -placement

# The last setup pass only sizes, and the input delay buffers are kept out of
# it: in run route-5 it sized them into fast cells (-65.3 ps of hold at
# cache_data[250]). They stay free for the hold repairs, since a hold repair
# that meets a kept buffer on a port net stops with RSZ-3009 (run route-6).
if {$input_pads} {
    set_dont_touch [get_cells inpad_*]
}
unset_dont_use $slvt_cells
repair_timing -setup -skip_buffer_removal -skip_buffering -skip_gate_cloning \
    -setup_margin $::env(PSE_CTS_SETUP_MARGIN) -repair_tns $::env(PSE_PLACE_TNS_PERCENT) -verbose
set_dont_use $slvt_cells
if {$input_pads} {
    unset_dont_touch [get_cells inpad_*]
}
detailed_placement
# The repairs' legalisations may have moved a leaf delay buffer away again.
pse_pull_pads $::env(PSE_CLOCK_PAD_REACH)
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set paths [file join $reports cts_paths.txt]
report_worst_slack -max -digits 1 > $paths
report_tns -digits 1 >> $paths
report_worst_slack -min -digits 1 >> $paths
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 4 -endpoint_path_count 1 -digits 1 >> $paths
report_clock_skew -digits 1 > [file join $reports cts_skew.txt]
