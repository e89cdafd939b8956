# ============================================================================
# pll_clocks.sdc
# PLL source clocks and their select synchronizers
# ============================================================================

create_clock -name pll_a -period 1176.47 [get_ports pll_a_clk]
create_clock -name pll_b -period 1600.0  [get_ports pll_b_clk]

# The two PLLs are asynchronous. Each side synchronizes the other side's
# token flop, so the crossing is bounded to one period of the capturing PLL
# and has no hold check.
set_max_delay 1176.47 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks pll_a]
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pll_a]
set_max_delay 1600.0 -ignore_clock_latency -from [get_clocks pll_a] -to [get_clocks pll_b]
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks pll_b]

# rate_sel is asynchronous and reaches only the select synchronizers. It is
# bounded to the shorter PLL period and has no hold check.
set_max_delay 1176.47 -ignore_clock_latency -from [get_ports rate_sel]
set_false_path -hold -from [get_ports rate_sel]
