# ==============================================================================
# eddy_engine.limits.toml
# Specification limits of the Eddy-PIC engine partition
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 32000                          # size ratio 1.5 puts the ceiling at 48,000 cells

[limits]
ir_drop_pct = 1.5                      # engine share of the 3% per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
modes          = ["capture", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# frozen outline, 1,420.80 x 1,840.86 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max    = 2615500
