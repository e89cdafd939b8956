# ============================================================================
# scan_shift.sdc
# Scan shift mode, scan_clk on both clock trees
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source constraints/pll_clocks.sdc

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: both test muxes pass scan_clk, the reset synchronizers are bypassed
# and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

source constraints/electrical.sdc

# ----------------------------------------------------------------------------
# scan_clk: scan ports and every other port
# ----------------------------------------------------------------------------

# The tester drives every port on scan_clk with 40% of the period. The reset
# ports drive the flops directly in this mode, so they are timed like data.
source /opt/signoff/sdc.tcl

set scan_outside  [at_mean_arrival scan_clk]
set test_inputs   [get_ports {scan_in[*] core_rst_n reg_rst_n res_valid res_data[*]
                              host_req host_we host_addr[*] host_wdata[*]}]
set test_outputs  [get_ports {scan_out[*] res_ready evt_valid[*] evt_data[*]
                              host_ack host_rdata[*]}]

set_input_delay  {*}$scan_outside -max 4000.0 $test_inputs
set_input_delay  {*}$scan_outside -min 0.0    $test_inputs
set_output_delay {*}$scan_outside -max 4000.0 $test_outputs
set_output_delay {*}$scan_outside -min 0.0    $test_outputs
