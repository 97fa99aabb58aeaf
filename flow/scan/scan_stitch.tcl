# ============================================================================
# scan_stitch.tcl : 32 placement-ordered scan chains
# ============================================================================

source [file join [file dirname [info script]] .. setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count 32
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

# Followed back through clock gates and buffers to the clock port.
proc pse_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The APB clock's flops come first, then the main clock's, so that only one
# chain changes clock and every scan_out leaves a flop of clk, the clock its
# port is timed against in mode func. The flops are cut by x into 32 strips of
# equal count, and each chain runs down its strip from north to south. Every
# chain so ends in the south, near the scan_out pins at the south end of the
# west edge: chains cut from horizontal bands ended up to 400 um from their
# pins, and 27 wire buffers missed the port budget by 163 ps (run route-2).

set flops [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [pse_clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $x $y $inst [$inst getName]]
}

set order {}
foreach clock {apb_pclk clk} {
    foreach entry [lsort -integer -index 0 [lsort -dictionary -index 3 [dict get $flops $clock]]] {
        lappend order [list [lindex $entry 2] $clock [lindex $entry 1]]
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chain lengths differ by one flop at most. Within a chain the APB flops stay
# ahead, and each clock's flops run from north to south.
set total  [llength $order]
set length [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$length + ($chain < $longer ? 1 : 0)}]
    set members {}
    foreach clock {apb_pclk clk} {
        set group {}
        foreach entry [lrange $order $start [expr {$start + $size - 1}]] {
            if {[lindex $entry 1] eq $clock} {
                lappend group $entry
            }
        }
        foreach entry [lsort -integer -decreasing -index 2 $group] {
            lappend members [lrange $entry 0 1]
        }
    }
    lappend chains $members
    set start [expr {$start + $size}]
}

# A chain must not end on a synchronizer's first stage, whose output would
# then leave the block: the last flop trades places with the one before it.
proc pse_first_stage {inst} {
    return [regexp {_sync\.stage1(\[[0-9]+\])?_reg$} [$inst getName]]
}

set fixed {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    set index $last
    while {$index > 0 && [pse_first_stage [lindex $chain $index 0]]} {
        incr index -1
    }
    if {$index != $last} {
        set moved [lindex $chain $index]
        lset chain $index [lindex $chain $last]
        lset chain $last $moved
    }
    lappend fixed $chain
}
set chains $fixed

# The last flop of a chain drives its scan_out pin in every mode, so the flop of
# the last flop's clock that lies nearest to that pin ends the chain, one that
# is not a synchronizer's first stage.
proc pse_pin_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set fixed {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    lassign [pse_pin_centre "scan_out\[$chain\]"] pin_x pin_y
    set last [expr {[llength $members] - 1}]
    set last_clock [lindex $members $last 1]
    set best $last
    set best_distance -1
    for {set index 0} {$index <= $last} {incr index} {
        lassign [lindex $members $index] inst clock
        if {$clock ne $last_clock || [pse_first_stage $inst]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best != $last} {
        set moved [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend members $moved
    }
    lappend fixed $members
}
set chains $fixed

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc pse_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc pse_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set source_net [pse_port_net "scan_in\[$chain\]"]
    set source_clock ""
    set source_inst ""
    foreach member $members {
        lassign $member inst clock

        # A lockup latch, open while the launching clock is low, holds the
        # bit for half a cycle where the chain changes clock.
        if {$source_clock ne "" && $clock ne $source_clock} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$latch findITerm CLK] connect [[$source_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $source_net
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $latch_net
            $latch setLocation {*}[$source_inst getLocation]
            $latch setPlacementStatus PLACED
            set source_net $latch_net
            incr lockups
            puts $report "chain $chain: lockup latch from $source_clock to $clock after [$source_inst getName]"
        }

        [$inst findITerm SI] connect $source_net
        set source_net [pse_output_net $inst QN]
        set source_clock $clock
        set source_inst $inst
    }

    # The scan output leaves its tie cell for the last flop.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
    $port connect $source_net

    puts $report [format "chain %2d: %4d flops, %s to %s" $chain [llength $members] \
        [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
puts $report "scan flops $total, chains $chain_count, lockup latches $lockups"
close $report
# The lockup latches and the port buffers of global placement join the
# supplies.
global_connect

puts "scan_stitch: $total scan flops in $chain_count chains of $length to [expr {$length + ($longer ? 1 : 0)}], $lockups lockup latches"
