# ============================================================================
# pse_func.sdc : functional mode constraints
# ============================================================================

set pse_mode func

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  10  [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold  10  [get_clocks apb_pclk]

# ============================================================================
# Mode
# ============================================================================

# Functional mode: clock gates and reset synchronizers out of test.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers, loads, grade
# ============================================================================

source constraints/pse_boundary.sdc

# ============================================================================
# Interfaces on clk
# ============================================================================

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Peer in and peer out
set peer_inputs  [get_ports {peer_in_valid peer_in_header[*] peer_in_data[*] peer_out_credit}]
set peer_outputs [get_ports {peer_out_valid peer_out_header[*] peer_out_data[*] peer_in_credit}]
set_input_delay  {*}$clk_outside -max 400 $peer_inputs
set_input_delay  {*}$clk_outside -min 0   $peer_inputs
set_output_delay {*}$clk_outside -max 400 $peer_outputs
set_output_delay {*}$clk_outside -min 0   $peer_outputs

# Cache intake and completion
set cache_inputs  [get_ports {cache_valid cache_last cache_leave cache_slot[*] cache_data[*]}]
set cache_outputs [get_ports {cache_ready cache_ack_valid cache_ack_error cache_ack_slot[*]}]
set_input_delay  {*}$clk_outside -max 500 $cache_inputs
set_input_delay  {*}$clk_outside -min 0   $cache_inputs
set_output_delay {*}$clk_outside -max 500 $cache_outputs
set_output_delay {*}$clk_outside -min 0   $cache_outputs

# Test ports carry no functional data, and shift timing is held to its own
# budget in the shift mode. A tenth of the period is left outside, because a
# chain's last flop can lie the whole die height from its scan_out pin.
set chain_inputs {}
for {set chain 1} {$chain < 32} {incr chain} {
    lappend chain_inputs "scan_in\[$chain\]"
}
set test_inputs  [get_ports [concat scan_en $chain_inputs]]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$clk_outside -max 100 $test_inputs
set_input_delay  {*}$clk_outside -min 0   $test_inputs
set_output_delay {*}$clk_outside -max 100 $test_outputs
set_output_delay {*}$clk_outside -min 0   $test_outputs

# ============================================================================
# Interfaces on apb_pclk
# ============================================================================

set apb_outside [at_mean_arrival apb_pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs

# Chain 0 starts on the apb_pclk flops, so its scan input is timed on
# apb_pclk, as in the shift mode. Timed on clk it met the crossing's 1 ns
# bound only within what the mean clk arrival left (route-5: -54.2 ps at the
# tree stage with an 812 ps reference).
set_input_delay  {*}$apb_outside -max 100 [get_ports {scan_in[0]}]
set_input_delay  {*}$apb_outside -min 0   [get_ports {scan_in[0]}]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ============================================================================
# Resets
# ============================================================================

# rst_n and apb_presetn are asynchronous. Each asserts its domain's reset
# synchronizer directly and is released through the synchronizer's two
# stages, so its pin is bounded to 1 ns and removal is not checked from it.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# ============================================================================
# Crossings
# ============================================================================

source constraints/pse_crossings.sdc
