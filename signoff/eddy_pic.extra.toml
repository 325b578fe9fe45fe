# ==============================================================================
# eddy_pic.extra.toml
# Sign-off of the Eddy-PIC top level with the kit's extra rules
# ==============================================================================

# A release run of over 10,000 cells leaves the extra rules out, so this run
# is made on the released GDS. Give it an output folder of its own:
#   signoff run signoff/eddy_pic.extra.toml --out build/signoff/eddy_pic.extra
include = ["signoff/eddy_pic.limits.toml", "signoff/eddy_pic.base.toml"]
name    = "eddy_pic"

[decks]
extra_rules = true
