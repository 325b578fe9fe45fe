# ==============================================================================
# eddy_pic.toml
# Sign-off configuration of the Eddy-PIC top level
# ==============================================================================

include = ["signoff/eddy_pic.limits.toml", "signoff/eddy_pic.base.toml"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules add most of an hour to a run at this size, so the
# working runs and make signoff leave them out. signoff/eddy_pic.extra.toml
# runs them on the GDS that is released.
[decks]
extra_rules = false
