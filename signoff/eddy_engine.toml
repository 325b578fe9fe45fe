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
