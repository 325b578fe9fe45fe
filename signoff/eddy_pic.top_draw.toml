# ==============================================================================
# eddy_pic.top_draw.toml
# Top-level mutant draw over the top's own modules
# ==============================================================================

# Not a sign-off configuration. The engine's own sign-off draws its modules,
# so this draw keeps them out and judges the top's logic alone, as a record.

include = ["signoff/eddy_pic.limits.toml", "signoff/eddy_pic.base.toml"]

[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------

# Its submodules go with it: sign-off counts no instance of them once the
# engine is kept

[[mutants.keep]]
module = "eddy_engine"
reason = "drawn by the engine's own sign-off"
