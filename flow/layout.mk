# ============================================================================
# layout.mk : ORFS settings from the clock tree to the GDS
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================

# The clock structure is built in PRE_CTS_TCL from the floorplan: a trunk
# from the clk pin to each tier, a tap for each clock region, and one leaf
# driver above every register and macro. The tree builder then builds a tree
# under each tap. Balance, input delays and repair follow in POST_CTS_TCL,
# after the SDC is read again, since the port budgets follow the tree's mean
# arrival.
export PRE_CTS_TCL              = $(abspath flow/cts_pre.tcl)
export POST_CTS_TCL             = $(abspath flow/cts.tcl)
export PSE_SDC_FILE             = $(abspath constraints/pse_func.sdc)
export SKIP_CTS_REPAIR_TIMING   = 1
# A region tree's clusters hold ten sinks at most: in run route-4 the default
# of twenty put nineteen ICGx8DC gates (5.5 fF each) on one BUFx24, whose
# clock pins then had 125 ps of transition at sign-off.
export CTS_ARGS                 = -sink_clustering_enable -sink_clustering_size 10

export PSE_CLOCK_TRUNK_CELL     = BUFx24_ASAP7_75t_R
export PSE_CLOCK_TAP_CELL       = BUFx24_ASAP7_75t_R
export PSE_CLOCK_LEAF_CELL      = BUFx8_ASAP7_75t_R
export PSE_CLOCK_REGION_PAD_CELL = BUFx4_ASAP7_75t_R
# Leaf delay buffers and port register pads drive one clock pin each. A BUFx2
# into a clock gate read up to 50.7 ps at SS on the dry run's tree (estimated
# wires), over the 45 ps clock limit; a BUFx3 gives 33.8 ps at that load.
export PSE_CLOCK_PAD_CELL       = BUFx3_ASAP7_75t_R
# Largest gap in x or y from a leaf delay buffer's output pin to its load pin
# (um); run route-12's failing hops had 1.0 um or more, the rest less
export PSE_CLOCK_PAD_REACH      = 0.5
# A trunk repeater every 100 um, and no clock net reaching further from its
# driver: 100 um for nets of one or two sinks (the trunk and the top of the
# tree), 60 um for the others. In run route-4 a trunk net of 168 um had
# 74.5 ps of transition at SS and one of 80.5 um 27.6 ps (flow parasitics of
# its routed database, read again for run route-8), against the 45 ps clock
# limit; nets of 146 to 168 um had 136 ps at a tap's input at sign-off. A
# span of 60 um everywhere (runs route-5 to route-6e) put 18 stages between
# the clk pin and the cache capture registers, about 840 ps at SS.
export PSE_CLOCK_TRUNK_SPAN     = 100
export PSE_CLOCK_NET_SPAN       = 60
export PSE_CLOCK_BALANCE_PS     = 6
# Clock nets of the tree are twinned down to 35 ps at SS on placement
# parasitics: route-14's register clock pins read about a quarter more
# routed than estimated, which leaves about 44 ps against the 45 ps limit.
export PSE_CTS_CLOCK_SLEW_PS    = 35
export PSE_CLOCK_LEAF_PERCENTILE = 90

# Setup margin after the tree: global route took 36.6 ps and detailed route
# 10 ps more from the tree's slack in run route-3.
export PSE_CTS_SETUP_MARGIN     = 50
export HOLD_SLACK_MARGIN        = 15
export PSE_HOLD_BUFFER_PERCENT  = 10
export PSE_INPUT_PAD_CELL       = HB4xp67_ASAP7_75t_R
export PSE_INPUT_PAD_LIMIT      = 8

# ============================================================================
# Global route
# ============================================================================

# The stock repair at global route is left out: flow/route.tcl repairs setup
# (with SLVT free) and hold there itself. Setup carries its margin from the
# tree stage, so here it is only brought back to 0.
export SKIP_INCREMENTAL_REPAIR     = 1
export PSE_GRT_SETUP_MARGIN        = 0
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
