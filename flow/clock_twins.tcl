# ============================================================================
# clock_twins.tcl : twin buffers for clock nets over the transition limit
# ============================================================================

# Worst transition over the input pins of a net
proc pse_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

# Only a buffer near the foot of the tree gets a twin: its level, the count
# of buffer stages with more than one load below it down to the registers,
# clock gates, macros and the tree builder's dummy loads, is at most 2. A
# chain of single-load delay buffers, which the leaf balance of flow/cts.tcl
# puts ahead of early clock gates, counts as its load. A twin of a buffer
# higher in the tree moves a whole subtree's arrivals: trial route-10b's
# second pass twinned the hub of the trunk (level 6), and the port registers
# then arrived 54.4 ps from the mean at SS (make clock-skew), over sign-off's
# port skew limit of 50 ps. On route-10's routed database the region taps
# and tiers stand at level 3 and 4 and the trunk at 7; route-10's 59 twins
# stood at level 0 to 2 (56 at 0 or 1), and its port skew was 44.5 ps at SS.
# A first try of a rule that took only buffers whose sinks are not buffers
# left 12 twins (make final at commit 73bba51, stopped in pass 1), and one
# that let delay buffer chains through 15 (commit a627efe, stopped
# likewise).
proc pse_tree_level {net} {
    set level 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        set loads 0
        foreach load [$out getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        # A dummy load drives nothing; a delay buffer drives one load.
        if {$loads == 0} continue
        set below [pse_tree_level $out]
        set level [expr {max($level, $loads == 1 ? $below : $below + 1)}]
    }
    return $level
}
# One round of twins over every clock net; returns the names of the nets
# whose parasitics the twins change (the twin's, its buffer's and their
# input net). Pass 0 is the tree stage, 1 and 2 the ECO stage's passes.
proc pse_twin_round {pass limit tag} {
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] < 2 || [pse_net_slew $net] <= $limit || [pse_tree_level $net] > 2} continue
        set worst [pse_net_slew $net]
        # A twin loads its buffer's input net: none where that input already
        # reads over the limit (a scratch run of the second round on route-12's
        # pass 1 database twinned the apb_pclk twins again, and their input
        # net then read 127.1 ps).
        set input [[$driver getInst] findITerm A]
        set input_slew [get_property [sta::find_pin "[[$driver getInst] getName]/A"] slew_max]
        if {$input_slew > $limit} {
            puts [format "%s: no twin of %s, its input reads %.1f ps" $tag [[$driver getInst] getName] $input_slew]
            continue
        }

        # The farther half by distance from the buffer, which the twin takes
        set inst [$driver getInst]
        lassign [$driver getAvgXY] found dx dy
        set distances {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            lappend distances [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
        }
        set sinks [lmap pair [lsort -integer -decreasing -index 0 $distances] {lindex $pair 1}]
        set moved [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]

        # The twin stands midway between the buffer and its sinks' centre.
        set sx 0
        set sy 0
        foreach iterm $moved {
            lassign [$iterm getAvgXY] found x y
            incr sx $x
            incr sy $y
        }
        set cx [expr {($dx + $sx / [llength $moved]) / 2}]
        set cy [expr {($dy + $sy / [llength $moved]) / 2}]

        set twin [odb::dbInst_create $block [$inst getMaster] clktwin_${pass}_[incr ::twins]]
        set twin_net [odb::dbNet_create $block clktwin_${pass}_${::twins}_net]
        lappend nets [$twin_net getName] [[$driver getNet] getName] [[[$inst findITerm A] getNet] getName]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        [$twin findITerm Y] connect $twin_net
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $twin_net
        }
        $twin setLocation [expr {$cx - [[$inst getMaster] getWidth] / 2}] [expr {$cy - [[$inst getMaster] getHeight] / 2}]
        $twin setPlacementStatus PLACED
        puts [format "%s: %s twin of %s, %d of %d sinks, worst %.1f ps" $tag [$twin getName] [$inst getName] \
            [llength $moved] [llength $sinks] $worst]
    }
    return $nets
}
