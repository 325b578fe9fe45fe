# ==============================================================================
# eddy_pic.limits.toml
# Specification limits of the Eddy-PIC top level
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 30000                          # twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 1.2                      # top share of the 3% per rail

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
modes          = ["capture", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["smp_*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]

[[timing.port]]
name      = ["sym_*"]
modes     = ["func"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan ports, and every port in the test modes
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_4"
load_ff    = 20

# ------------------------------------------------------------------------------
# Throughput and bank latency
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_block_cycles"
min    = 1
max    = 8192

[[goal]]
figure = "bench_bank_latency_cycles"
min    = 1
max    = 8

[[goal]]
figure = "bench_bank_latency_spread_cycles"
max    = 0

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------

# frozen die, 4,056.96 x 3,734.64 um
[[goal]]
figure = "die_area_um2"
max    = 15151300
