# ============================================================================
# layout.mk : ORFS settings from the clock tree to the GDS
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================

# Hold is repaired in POST_CTS_TCL after the SDC is read again, since the
# port budgets follow the tree's mean arrival.
export PRE_CTS_TCL              = $(abspath flow/cts_pre.tcl)
export POST_CTS_TCL             = $(abspath flow/cts.tcl)
export PSE_SDC_FILE             = $(abspath constraints/pse_func.sdc)
export SKIP_CTS_REPAIR_TIMING   = 1

# The tree is built for the root nets only. Each clock gate clone then drives
# its own group of registers directly, so the gates stand one cell above
# their registers and are not given a tree of their own.
export CTS_ARGS                 = -sink_clustering_enable -repair_clock_nets -clk_nets {clk apb_pclk}
export HOLD_SLACK_MARGIN        = 15
export PSE_HOLD_BUFFER_PERCENT  = 10

# ============================================================================
# Global route
# ============================================================================

# Repair at global route is left out while setup misses by hundreds of
# picoseconds: it multiplies the stage's time and gains little over the
# repair after the tree.
export SKIP_INCREMENTAL_REPAIR     = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL       = $(abspath flow/route.tcl)

# ============================================================================
# Detailed route
# ============================================================================

# Nine passes of the router at most. In run route-1 the first two passes took
# 20 and 26 minutes at 12 threads and left 6,426 violations.
export DETAILED_ROUTE_END_ITERATION = 8
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ============================================================================
# Finish
# ============================================================================

# Filler cells go in after detailed routing. The platform has no metal fill
# rules (FILL_CONFIG), so no metal fill is drawn.
export USE_FILL             = 0
export PRE_FINAL_REPORT_TCL = $(abspath flow/final.tcl)
