# ============================================================================
# functional.sdc
# Clocks, ports and crossings of the functional modes
# ============================================================================

# The mode file sets core_master, core_source, core_period, unselected_enable,
# west_input_max and core_output_max before it sources this file.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

source constraints/pll_clocks.sdc

# core_clk starts at the output pin of the core clock select, the root of
# the core tree, and follows the selected PLL through its clock gate and the
# select.
create_generated_clock -name core_clk -combinational \
    -source [get_ports $core_source] -master_clock $core_master \
    [get_pins u_clock_control.u_core_mux.u_out/Y]

create_clock -name reg_clk -period 10000.0 [get_ports reg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test is off: both test muxes pass the functional clocks and every stage
# clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# The gate of the unselected PLL is held off, so only the selected source
# reaches the core clock mux.
set_case_analysis 0 [get_pins $unselected_enable]

source constraints/electrical.sdc

# ----------------------------------------------------------------------------
# core_clk: west results and east events
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside  [at_mean_arrival core_clk]
set west_inputs   [get_ports {res_valid res_data[*]}]
set core_outputs  [get_ports {res_ready evt_valid[*] evt_data[*]}]

set_input_delay  {*}$core_outside -max $west_input_max  $west_inputs
set_input_delay  {*}$core_outside -min 30.0             $west_inputs
set_output_delay {*}$core_outside -max $core_output_max $core_outputs
set_output_delay {*}$core_outside -min 0.0              $core_outputs

# ----------------------------------------------------------------------------
# core_clk: scan ports outside shift
# ----------------------------------------------------------------------------

# With scan_enable held low, scan_in reaches only scan inputs that the flops
# ignore, but the last flop of each chain, a core_clk flop, still drives its
# scan_out. Both take 40% of the core period, rounded up to 0.1 ps.
set scan_inputs   [get_ports {scan_in[*]}]
set scan_outputs  [get_ports {scan_out[*]}]
set scan_budget   [expr {ceil(4.0 * $core_period) / 10.0}]

set_input_delay  {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$core_outside -min 0.0          $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0.0          $scan_outputs

# ----------------------------------------------------------------------------
# reg_clk: south host port
# ----------------------------------------------------------------------------

set reg_outside   [at_mean_arrival reg_clk]
set host_inputs   [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set host_outputs  [get_ports {host_ack host_rdata[*]}]

set_input_delay  {*}$reg_outside -max 5000.0 $host_inputs
set_input_delay  {*}$reg_outside -min 0.0    $host_inputs
set_output_delay {*}$reg_outside -max 5000.0 $host_outputs
set_output_delay {*}$reg_outside -min 0.0    $host_outputs

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# reg_clk and core_clk are asynchronous. The host handshake synchronizes its
# request and acknowledge levels and holds the payload stable while they
# cross, so every path between the two clocks is bounded to one core period
# and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The reset ports are asynchronous and each enters its domain through a reset
# synchronizer. They are bounded to one core period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
