# ============================================================================
# clock_lift_route.tcl : one router run of the clock trunk lift
# ============================================================================

# Runs in a process of its own on the database that a phase of
# flow/clock_lift.tcl wrote (PSE_LIFT_IN), and writes PSE_LIFT_OUT with the
# router's report PSE_LIFT_DRC. Nets that keep their wires stay as they are
# unless the router has to repair them; the nets without wires (the stubs, or
# the trunk nets on their M6 block pins) are routed. A router run keeps its
# memory to the end of its process (flow/eco_route.tcl), hence one run a
# process.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PSE_LIFT_IN) 5_1_grt.sdc

set t1 [clock seconds]
detailed_route -output_drc [file join $::env(REPORTS_DIR) $::env(PSE_LIFT_DRC)] \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
puts "clock_lift: router run on $::env(PSE_LIFT_IN) took [expr {[clock seconds] - $t1}] s"
global_connect
check_placement -verbose
orfs_write_db [file join $::env(RESULTS_DIR) $::env(PSE_LIFT_OUT)]
