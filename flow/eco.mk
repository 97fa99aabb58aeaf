# ============================================================================
# eco.mk : settings of the ECO stage
# ============================================================================

# Margins over the extracted wires of the flow's own extraction, which read
# within a few ps of sign-off's on route-3 at SS. The transition margin is
# taken from the 75 ps data limit and from the 45 ps clock limit alike.
#
# The setup margin also covers the port budgets' reference register. The
# sign-off tool times each corner in a run of its own and takes the register
# nearest the mean clock arrival at that corner; the flow times the slow and
# the fast corner together and takes the register nearest the mean at both.
# In run route-9's scratch chain the flow's reference arrived at 621.1 ps at
# the slow corner and sign-off's at 629.2 ps at SS, so 12 cache_data paths
# read +5.8 ps in the flow (over the margin of 5 ps) and -2.3 ps at sign-off.
export PSE_ECO_SLEW_MARGIN  = 10
export PSE_ECO_SETUP_MARGIN = 15
export PSE_ECO_HOLD_MARGIN  = 5

# Passes of threshold swaps for hold and for setup; a pass swaps at most one
# cell of each failing path.
export PSE_ECO_PASSES       = 10
