# ============================================================================
# cts.tcl : macro clocks, constraints after the tree, repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Each macro joins the leaf net of its own clock whose buffer stands nearest
# to its clock pin.
foreach entry $::pse_macro_clocks {
    lassign $entry inst net_name
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance -1
    foreach candidate [$block getInsts] {
        if {![regexp "^clkbuf_leaf_\\d+_[string map {. \\.} $net_name]\$" [$candidate getName]]} continue
        lassign [$candidate getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer of $net_name for [$inst getName]"
    }
    set leaf_net [[$best findITerm Y] getNet]
    $iterm connect $leaf_net
    puts [format "cts: %s on %s, %.1f um away" [$inst getName] [$leaf_net getName] [pse_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets follow the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
source $::env(PSE_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired again once the tree has set the real clock arrivals,
# with SLVT free as at placement. In run route-1 this repair stalled at
# -271.8 ps on paths that only the RTL could mend; placement now meets setup
# (run place-9), so what is left here is the tree's skew.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use $slvt_cells
repair_timing -setup -repair_tns $::env(PSE_PLACE_TNS_PERCENT) -verbose
set_dont_use $slvt_cells
detailed_placement

# The hold repair is capped: without a cap it had placed 23,000 buffers and
# still stalled at -172.8 ps (run route-1), on chain hops between gated and
# free branches of the tree. At 4 % it stopped at -91.2 ps with 16,522
# endpoints found (run route-2). Allowed to break setup, it put four hold
# buffers behind u_member.init_done and left -78.9 ps on the macro address
# path (first tree of run route-3), so it now keeps setup, and a last setup
# pass that removes no buffer mends what sizing can. What it leaves stands
# in the run record.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -max_buffer_percent $::env(PSE_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "cts: hold repair stopped: $message"
}
detailed_placement
estimate_parasitics -placement
unset_dont_use $slvt_cells
repair_timing -setup -skip_buffer_removal -repair_tns $::env(PSE_PLACE_TNS_PERCENT) -verbose
set_dont_use $slvt_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $::env(REPORTS_DIR)
set paths [file join $reports cts_paths.txt]
report_worst_slack -max -digits 1 > $paths
report_tns -digits 1 >> $paths
report_worst_slack -min -digits 1 >> $paths
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 4 -endpoint_path_count 1 -digits 1 >> $paths
report_clock_skew -digits 1 > [file join $reports cts_skew.txt]
