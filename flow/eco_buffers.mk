# ============================================================================
# eco_buffers.mk : settings of the ECO stage's buffer step
# ============================================================================

# Margin (percent of the limit) of the repair of transitions and loads in the
# buffer step (flow/eco_buffers.tcl): the nets that it changes have no
# extracted wires until the step's own extraction.
export PSE_ECO_DESIGN_MARGIN       = 15

# Clock pins whose transition reads over the 45 ps clock limit less this
# margin (ps) get a twin of their buffer. Input delay cells' nets are
# buffered over the 75 ps data limit less the same margin.
export PSE_ECO_CLOCK_SLEW_MARGIN   = 10

# Setup and hold margins (ps) of the buffer step's timing repair. The nets
# that the edits change are timed with the placement's estimate, which has
# none of the router's detours; in run route-9 (no estimate at all) the scan
# input path into u_regs.u_config_xfer.request_data[0] read hold +10.0 ps
# after the edits and -4.5 ps after routing. Route-8's sign-off read hold
# within 1 ps of the flow's at the fast corner.
export PSE_ECO_BUFFER_SETUP_MARGIN = 10
export PSE_ECO_BUFFER_HOLD_MARGIN  = 15

# Pass 2 (flow/eco_buffers.tcl, PSE_BUF_PASS 2) routes only the nets that it
# changes, so what routing costs it is small: trial route-10b, a second pass
# on route-10's database with a hold margin of 5 ps and a transition margin
# of 10 %, read hold +5.1 ps at FF_aged and setup +14.5 ps at SS in a
# sign-off run of slack, against the flow's +5.1 and +7.6 ps.
export PSE_ECO_BUFFER2_HOLD_MARGIN = 5
export PSE_ECO_DESIGN2_MARGIN      = 10

# A clock driver whose port registers arrive more than this (ps) before
# their mean at the slow corner, after the twins, gets a delay buffer ahead
# of it (flow/eco_buffers.tcl). Sign-off's port skew limit is 50 ps; the
# 10 ps left cover the placement estimate of the nets that the step changes
# against their routed wires.
export PSE_ECO_PORT_EARLY_PS       = 45

# A port register that arrives more than PSE_ECO_PORT_EARLY_PS after the
# mean moves to a leaf net whose driver stands within this distance (um) of
# its clock pin (flow/eco_buffers.tcl); the move stands if the register then
# arrives within PSE_ECO_PORT_EARLY_PS less PSE_ECO_PORT_MOVE_MARGIN_PS of
# the mean on the placement's estimate, which leaves room for the routed
# wire of the new connection.
export PSE_ECO_PORT_MOVE_UM        = 50
export PSE_ECO_PORT_MOVE_MARGIN_PS = 10
