# ============================================================================
# func_lo.sdc
# Functional mode, core clock from pll_b at 625 MHz
# ============================================================================

set core_master       pll_b
set core_source       pll_b_clk
set core_period       1600.0
set unselected_enable u_clock_control.u_gate_a.u_icg/ENA

# West inputs take 45% of the period, core outputs 40%
set west_input_max    720
set core_output_max   640

source constraints/functional.sdc
