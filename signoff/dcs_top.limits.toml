# Montalcino-DCS event scheduler: the specification's limits

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func_hi"]
period_ns      = 1.17647
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func_lo"]
period_ns      = 1.600
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["pll_a"]
modes          = ["func_hi", "func_lo", "scan_shift"]
period_ns      = 1.17647

[[timing.clock]]
name           = ["pll_b"]
modes          = ["func_hi", "func_lo", "scan_shift"]
period_ns      = 1.600

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func_hi", "func_lo"]
period_ns      = 10.0

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["scan_shift"]
period_ns      = 10.0

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.010, 0.035]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# West results port
[[timing.port]]
name      = ["res_*"]
modes     = ["func_hi"]
input_ns  = [0.030, 0.530]
output_ns = [0.0, 0.470]
against   = "mean"

[[timing.port]]
name      = ["res_*"]
modes     = ["func_lo"]
input_ns  = [0.030, 0.720]
output_ns = [0.0, 0.640]
against   = "mean"

# East events port
[[timing.port]]
name      = ["evt_*"]
modes     = ["func_hi"]
output_ns = [0.0, 0.470]
against   = "mean"

[[timing.port]]
name      = ["evt_*"]
modes     = ["func_lo"]
output_ns = [0.0, 0.640]
against   = "mean"

# South host register port on reg_clk
[[timing.port]]
name      = ["host_*"]
modes     = ["func_hi", "func_lo"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
against   = "mean"

# Every other port and mode, scan ports in scan_shift among them
[[timing.port]]
name       = ["*"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ---------------------------------------------------------------------------
# Power, routing and goals
# ---------------------------------------------------------------------------

[power]
mode                      = "func_hi"
macro_mw.fakeram_256x64   = 3.0
macro_mw.fakeram7_256x32  = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_results_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_events_per_cycle"
min    = 8.0

[[goal]]
figure = "bench_loop_latency_cycles"
max    = 10

# Outline fixed at RTL freeze: 53% utilization at 1.3 tall to 1 wide gives a
# die of 150.40 x 194.32 um
[[goal]]
figure = "die_area_um2"
min    = 29225
max    = 29226
