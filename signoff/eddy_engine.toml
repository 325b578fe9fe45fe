# ==============================================================================
# eddy_engine.toml
# Sign-off configuration of the hardened Eddy-PIC engine
# ==============================================================================

include = ["signoff/eddy_engine.limits.toml", "signoff/eddy_engine.base.toml"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules add most of an hour to a run at this size, so the
# working runs and make signoff leave them out. signoff/eddy_engine.extra.toml
# runs them on the GDS that is released.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Clock gate checks
# ------------------------------------------------------------------------------

# The locked bench again, with the gate checks bound into the engine's units
[[extra_bench]]
top      = "eddy_pic_tb"
files    = ["rtl/eddy_sync.sv",
            "rtl/eddy_reset_sync.sv",
            "rtl/eddy_sram_bank.sv",
            "rtl/top_bank.sv",
            "rtl/top_cfg.sv",
            "rtl/top_cov.sv",
            "rtl/top_resid.sv",
            "rtl/top_seq.sv",
            "rtl/top_smp.sv",
            "rtl/top_solve.sv",
            "rtl/top_sym.sv",
            "rtl/top_xbar.sv",
            "rtl/eddy_pic.sv",
            "tb/engine_gate_checks.sv",
            "tb/eddy_pic_tb.sv"]
plusargs = ["+test=workload", "+test=backpressure", "+test=symbol_drop"]
