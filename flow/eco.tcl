# ============================================================================
# eco.tcl : repair on the routed database with extracted wires
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] setup.tcl]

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
# Net signatures
# ----------------------------------------------------------------------------

# Threshold flavours of a cell share its layout, so a swap between them keeps
# the cell's wires.
proc pse_footprint {inst} {
    return [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
}

# A net keeps its wires only if its pins, their footprints and their places
# are unchanged by the repair.
proc pse_net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[pse_footprint $inst]/[$inst getLocation]/[$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

remove_fillers
set before [pse_net_signatures]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

set after [pse_net_signatures]
set changed 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets changed and lose their wires"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set route_args [list -output_drc [file join $reports 5_eco_drc.rpt] -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas -report_file [file join $reports eco_antennas.log]

filler_placement $::env(FILL_CELLS)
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

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
