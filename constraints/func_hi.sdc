# ============================================================================
# func_hi.sdc
# Functional mode, core clock from pll_a at 850 MHz
# ============================================================================

set core_master       pll_a
set core_source       pll_a_clk
set core_period       1176.47
set unselected_enable u_clock_control.u_gate_b.u_icg/ENA

# West inputs take 45% of the period, core outputs 40%
set west_input_max    530
set core_output_max   470

source constraints/functional.sdc
