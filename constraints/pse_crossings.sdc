# ============================================================================
# pse_crossings.sdc : bounds on the clk and apb_pclk crossings
# ============================================================================

# Every crossing between clk and apb_pclk is a two-stage synchronizer or held
# data qualified by a synchronized handshake (pse_cdc_handshake), so setup is
# bounded to 1 ns of wire and logic, and hold is not checked across the clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]

# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
