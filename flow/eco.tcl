# ============================================================================
# eco.tcl : repair on the routed database with extracted wires
# ============================================================================

# The ECO runs in the detailed router's own process, as its post-route step
# (POST_DETAIL_ROUTE_TCL), because the router routes incrementally only there:
# it keeps the routed design in memory and takes the repair's changes from the
# database callbacks. A new process that reads a routed database routes every
# net again over the old wires. That was seen in run route-5's ECO (1,608,724
# violations at 30 % of the first pass, stopped) and on the platform's small
# example design (5,694 violations, then a connectivity error), while the same
# repair in the router's process kept the routes of 387 of 442 nets there and
# finished with no violation.
#
# The routed database is saved before the repair as 5_2_drt.odb; the flow
# saves the repaired one as 5_2_route.odb when this step returns.

source [file join [file dirname [info script]] setup.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_2_drt.odb

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, read for each corner.
set spef [file join $::env(RESULTS_DIR) 5_eco_before.spef]
proc pse_extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc pse_figures {title} {
    puts [format "eco: %s, setup %.1f ps, TNS %.1f ps, hold %.1f ps" $title \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

pse_extract $spef
pse_figures "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports eco_electrical_before.txt]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Threshold flavours of a cell share its layout, so a swap between them keeps
# the cell in place.
proc pse_footprint {inst} {
    return [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
}

# The resizer has no estimate of its own for the nets that it changes here
# (EST-0027: wire load models), so the margins of flow/eco.mk cover those nets,
# and the figures after the ECO come from a new extraction.

# Only new and resized cells move in legalization.
set masters [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set masters [$inst getName] [pse_footprint $inst]
    }
}

global_route -start_incremental

# Clock pins over the limit
# repair_design leaves clock nets alone. A clock buffer whose sinks read over
# the limit gets a twin beside it, on the same input, which takes the farther
# half of its sinks, so no sink moves deeper into the tree. In run route-4
# these were eight-sink nets of ICGx8DC gates (5.5 fF each).
set clock_limit [expr {75.0 - $::env(PSE_ECO_SLEW_MARGIN)}]
set twins 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
        lappend sinks $iterm
    }
    if {$worst <= $clock_limit || [llength $sinks] < 2} continue

    set inst [$driver getInst]
    lassign [$driver getAvgXY] found dx dy
    set distances {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend distances [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
    }
    set sinks [lmap pair [lsort -integer -decreasing -index 0 $distances] {lindex $pair 1}]
    set twin [odb::dbInst_create $block [$inst getMaster] clktwin_[incr twins]]
    set twin_net [odb::dbNet_create $block clktwin_${twins}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach iterm [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]] {
        $iterm disconnect
        $iterm connect $twin_net
    }
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    puts [format "eco: %s twin of %s, %d sinks, worst %.1f ps" [$twin getName] [$inst getName] \
        [llength $sinks] $worst]
}
global_connect
puts "eco: $twins clock buffer twins"

repair_design -slew_margin $::env(PSE_ECO_SLEW_MARGIN) -cap_margin $::env(PSE_ECO_SLEW_MARGIN) -verbose
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $::env(PSE_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
set_dont_use $slvt_cells
if {[catch {repair_timing -hold -hold_margin $::env(PSE_ECO_HOLD_MARGIN) \
        -max_buffer_percent $::env(PSE_HOLD_BUFFER_PERCENT) -verbose} message]} {
    # The changes made before a failure still need their routes, so the stage
    # goes on and its figures after the ECO show what was left.
    puts "eco: hold repair stopped: $message"
}

set locked {}
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [pse_footprint $inst] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The router's arguments are the flow's, with a report of their own.
set route_args {}
foreach {name value} [lrange $::all_args 0 3] {
    if {$name eq "-output_drc"} {
        set value [file join $reports 5_eco_drc.rpt]
    }
    lappend route_args $name $value
}
lappend route_args {*}[lrange $::all_args 4 end]
detailed_route {*}$route_args
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas -report_file [file join $reports eco_antennas.log]

global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

pse_extract [file join $::env(RESULTS_DIR) 5_eco_after.spef]
pse_figures "after the ECO"
set paths [file join $reports eco_paths.txt]
report_worst_slack -max -digits 1 > $paths
report_tns -digits 1 >> $paths
report_worst_slack -min -digits 1 >> $paths
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 4 -endpoint_path_count 1 -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports eco_electrical.txt]
