# ============================================================================
# eco_check.tcl : figures of the buffered database with its own extraction
# ============================================================================

# Reads 5_2_buffered.odb with the extraction of its wires (5_buffered.spef,
# written by flow/eco_extract.tcl in a process of its own) and prints the
# figures that flow/eco_select.sh compares with those of the database before
# the buffers.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_buffered.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(PSE_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) 5_buffered.spef]
}

puts [format "eco: %s, setup %.1f ps, TNS %.1f ps, hold %.1f ps" "after the buffers" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts "eco: after the buffers, [sta::max_slew_violation_count] pins over the transition limit"

set reports $::env(REPORTS_DIR)
set paths [file join $reports eco_buffers_paths.txt]
report_worst_slack -max -digits 1 > $paths
report_tns -digits 1 >> $paths
report_worst_slack -min -digits 1 >> $paths
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -violators \
    > [file join $reports eco_buffers_electrical.txt]
