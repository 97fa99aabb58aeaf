# ============================================================================
# eco.tcl : threshold swaps on the routed database, with extracted wires
# ============================================================================

# The swaps run three times in the ECO stage, each time in a process of its
# own: on the routed database (5_2_drt.odb with 5_eco.spef, written as
# 5_2_eco.odb) and on the database of each pass of the buffer step
# (5_2_buffered.odb with 5_buffered.spef, written as 5_2_beco.odb, and
# 5_2_buffered2.odb with 5_buffered2.spef, written as 5_2_beco2.odb; see
# flow/eco_buffers.tcl). PSE_ECO_IN, PSE_ECO_SPEF and
# PSE_ECO_OUT name the databases and the extraction, PSE_ECO_REPORTS the
# stem of the reports. The swaps change only the threshold flavour of
# cells: the R, L and SL flavours of an ASAP7 cell share their outline, pins
# and obstructions (only the threshold layer differs), so a swap keeps every
# wire and needs no router.
#
# The earlier ECO, which repaired with buffers and sizes and routed the
# changes, failed in its router in three runs: route-4 did not finish, and in
# route-5 (a new process) and route-6 (the router's own process) the router
# routed the whole block again; route-6's ECO went from setup -21.7 ps and
# hold -71.3 ps to -149.3 ps and -74.3 ps and was not kept.
#
# Every swap is timed at once with the extracted wires of both corners and is
# taken back when any pin of the cell then reads a setup or hold slack below
# the margin and below its slack before the swap, or a transition over its
# limit less the margin where it was within it before (45 ps on a clock pin,
# 75 ps on the others).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] wire_digest.tcl]
load_design $::env(PSE_ECO_IN) 5_1_grt.sdc
set wires_before [pse_wire_digest]
puts "eco: [lindex $wires_before 0] wire shapes, digest [lindex $wires_before 1]"

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set stem    $::env(PSE_ECO_REPORTS)

# Port budgets follow the routed tree's mean arrival, as at sign-off.
set ::clock_tree_built 1
source $::env(PSE_SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, read for each corner. The
# extraction ran in a process of its own (flow/eco_extract.tcl), since it
# rewrites the wires of the database that it reads.
set spef [file join $::env(RESULTS_DIR) $::env(PSE_ECO_SPEF)]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# Times in ps: the kit's Liberty counts in ps. Every figure and every pass
# starts from delays calculated afresh: after some thousand swaps the
# incremental update of route-6's trial read a setup slack of -992.0 ps that a
# new session on the written database did not show (-1.5 ps).
proc pse_figures {title} {
    sta::delays_invalid
    puts [format "eco: %s, setup %.1f ps, TNS %.1f ps, hold %.1f ps" $title \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
# Pins over the SDC's transition limit, over both corners
proc pse_slew_count {title} {
    puts "eco: $title, [sta::max_slew_violation_count] pins over the transition limit"
}
pse_figures "routed"
pse_slew_count "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports ${stem}_electrical_before.txt]

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# Flavours from slow to fast
set ::pse_flavours {R L SL}
set ::pse_setup_margin $::env(PSE_ECO_SETUP_MARGIN)
set ::pse_hold_margin  $::env(PSE_ECO_HOLD_MARGIN)
set ::pse_slew_limit   [expr {75.0 - $::env(PSE_ECO_SLEW_MARGIN)}]
set ::pse_clock_limit  [expr {45.0 - $::env(PSE_ECO_SLEW_MARGIN)}]
set ::pse_swaps        [dict create]

proc pse_flavour {inst} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        return $flavour
    }
    return ""
}

# Cells that may be swapped: logic and buffers of the data paths, not the
# clock network, flops, clock gates, macros or fill
proc pse_swappable {inst} {
    if {[pse_flavour $inst] eq ""} {
        return 0
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match *DFF* $master] || [string match SDF* $master] ||
        [string match DHL* $master] || [string match DLL* $master] || [string match TAP* $master] ||
        [string match FILL* $master] || [string match DECAP* $master] || [string match TIE* $master]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Worst setup and hold slack, worst transition over a cell's data pins and
# over its clock pins, in ps
proc pse_value {pin property default} {
    set value [get_property $pin $property]
    return [expr {[string is double -strict $value] ? $value : $default}]
}

proc pse_pin_state {inst} {
    set setup 1e6
    set hold 1e6
    set slew 0.0
    set clock_slew 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set setup [expr {min($setup, [pse_value $pin slack_max 1e6])}]
        set hold  [expr {min($hold, [pse_value $pin slack_min 1e6])}]
        if {[$net getSigType] eq "CLOCK"} {
            set clock_slew [expr {max($clock_slew, [pse_value $pin slew_max 0.0])}]
            continue
        }
        set slew [expr {max($slew, [pse_value $pin slew_max 0.0])}]
        # A driver's loads see its transition too.
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                if {$pin eq "NULL" || $pin eq ""} continue
                set slew [expr {max($slew, [pse_value $pin slew_max 0.0])}]
            }
        }
    }
    return [list $setup $hold $slew $clock_slew]
}

# Swap a cell one flavour slower (-1) or faster (+1). It stays swapped only
# when no pin gets worse than both the margin and its slack before; returns
# whether it did.
proc pse_try_swap {inst step} {
    set flavour [pse_flavour $inst]
    set index [expr {[lsearch $::pse_flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::pse_flavours]} {
        return 0
    }
    set old [$inst getMaster]
    set name [regsub {_(R|L|SL)$} [$old getName] _[lindex $::pse_flavours $index]]
    set new [[ord::get_db] findMaster $name]
    if {$new eq "NULL"} {
        return 0
    }
    lassign [pse_pin_state $inst] setup0 hold0 slew0 clock0
    replace_cell [$inst getName] [lindex [get_lib_cells */$name] 0]
    lassign [pse_pin_state $inst] setup1 hold1 slew1 clock1
    if {($setup1 < $::pse_setup_margin && $setup1 < $setup0 - 0.1) ||
        ($hold1 < $::pse_hold_margin && $hold1 < $hold0 - 0.1) ||
        ($slew1 > $::pse_slew_limit && $slew1 > $slew0 + 0.1) ||
        ($clock1 > $::pse_clock_limit && $clock1 > $clock0 + 0.1)} {
        replace_cell [$inst getName] [lindex [get_lib_cells */[$old getName]] 0]
        return 0
    }
    dict incr ::pse_swaps [expr {$step < 0 ? "slower" : "faster"}]
    return 1
}

# Instances on the data part of a path end, from its startpoint to its end
proc pse_path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ni $cells && [pse_swappable $inst]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc pse_path_ends {side margin} {
    return [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin]
}

# ----------------------------------------------------------------------------
# Hold: one cell of each failing path a flavour slower, the one with the most
# setup slack first, for some passes
# ----------------------------------------------------------------------------

for {set pass 0} {$pass < $::env(PSE_ECO_PASSES)} {incr pass} {
    # A swap frees the path ends that the timer found, so their cells are
    # read first.
    sta::delays_invalid
    set paths [lmap path_end [pse_path_ends min $::pse_hold_margin] {pse_path_cells $path_end}]
    set swapped 0
    foreach cells $paths {
        set ranked {}
        foreach inst $cells {
            lappend ranked [list [lindex [pse_pin_state $inst] 0] $inst]
        }
        foreach pair [lsort -real -decreasing -index 0 $ranked] {
            if {[pse_try_swap [lindex $pair 1] -1]} {
                incr swapped
                break
            }
        }
    }
    puts "eco: hold pass $pass, [llength $paths] endpoints below the margin, $swapped cells slower"
    if {!$swapped} break
}
pse_figures "after hold swaps"

# ----------------------------------------------------------------------------
# Setup: one cell of each failing path a flavour faster, the one with the
# most hold slack first
# ----------------------------------------------------------------------------

for {set pass 0} {$pass < $::env(PSE_ECO_PASSES)} {incr pass} {
    sta::delays_invalid
    set paths [lmap path_end [pse_path_ends max $::pse_setup_margin] {pse_path_cells $path_end}]
    set swapped 0
    foreach cells $paths {
        set ranked {}
        foreach inst $cells {
            lappend ranked [list [lindex [pse_pin_state $inst] 1] $inst]
        }
        foreach pair [lsort -real -decreasing -index 0 $ranked] {
            if {[pse_try_swap [lindex $pair 1] 1]} {
                incr swapped
                break
            }
        }
    }
    puts "eco: setup pass $pass, [llength $paths] endpoints below the margin, $swapped cells faster"
    if {!$swapped} break
}
pse_figures "after setup swaps"

# ----------------------------------------------------------------------------
# Transitions: the driver of each pin over the limit less the margin, a
# flavour faster
# ----------------------------------------------------------------------------

proc pse_slew_drivers {} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} continue
            set worst [expr {max($worst, [pse_value $pin slew_max 0.0])}]
        }
        if {$worst > $::pse_slew_limit} {
            lappend drivers [$driver getInst]
        }
    }
    return $drivers
}

# A scan flop that drives such a net is swapped too, here alone: its QN net
# carries the next flop's SI and some logic, and a rerouted QN net of an
# SDFHx1 can read over the limit once extracted with no router pass left to
# size the flop. Run route-13's last buffer pass rerouted some such nets, and
# seven of the eleven nets over the limit at sign-off were QN nets of SDFHx1
# flops (u_bank1.cr_data[450] at 106.2 ps), none of them over the limit on the
# extraction that the pass started from; this section swapped 13 of 119
# drivers, since flops were not swappable.
proc pse_slew_flop {inst} {
    return [expr {[pse_flavour $inst] ne "" && [string match SDFH* [[$inst getMaster] getName]]}]
}

for {set pass 0} {$pass < 2} {incr pass} {
    sta::delays_invalid
    set drivers [pse_slew_drivers]
    set swapped 0
    foreach inst $drivers {
        if {([pse_swappable $inst] || [pse_slew_flop $inst]) && [pse_try_swap $inst 1]} {
            incr swapped
        }
    }
    puts "eco: transition pass $pass, [llength $drivers] drivers over $::pse_slew_limit ps, $swapped cells faster"
    if {!$swapped} break
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

puts "eco: swaps [dict get [dict merge {slower 0 faster 0} $::pse_swaps] slower] slower,\
      [dict get [dict merge {slower 0 faster 0} $::pse_swaps] faster] faster"
pse_figures "after the ECO"
pse_slew_count "after the ECO"
set paths [file join $reports ${stem}_paths.txt]
report_worst_slack -max -digits 1 > $paths
report_tns -digits 1 >> $paths
report_worst_slack -min -digits 1 >> $paths
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports ${stem}_electrical.txt]

# The swaps must have left every wire as the router drew it.
set wires_after [pse_wire_digest]
puts "eco: [lindex $wires_after 0] wire shapes, digest [lindex $wires_after 1]"
if {$wires_after ne $wires_before} {
    error "eco: the wires changed in the ECO ($wires_before before, $wires_after after)"
}

orfs_write_db [file join $::env(RESULTS_DIR) $::env(PSE_ECO_OUT)]
