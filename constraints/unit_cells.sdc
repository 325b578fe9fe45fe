# ==============================================================================
# unit_cells.sdc
# Core clock for synthesizing one unit alone
# ==============================================================================

create_clock -name clk -period 8.138 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
