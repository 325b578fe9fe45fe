# ==============================================================================
# eddy_engine.extra.toml
# Sign-off of the hardened Eddy-PIC engine with the kit's extra rules
# ==============================================================================

# A release run of over 10,000 cells leaves the extra rules out, so this run
# is made on the released GDS. Give it an output folder of its own:
#   signoff run signoff/eddy_engine.extra.toml --out build/signoff/eddy_engine.extra
include = ["signoff/eddy_engine.limits.toml", "signoff/eddy_engine.base.toml"]
name    = "eddy_engine"

[decks]
extra_rules = true
