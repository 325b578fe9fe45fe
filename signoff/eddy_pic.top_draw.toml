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
# Engine modules
# ------------------------------------------------------------------------------

[[mutants.keep]]
module = "eddy_engine"
reason = "drawn by the engine's own sign-off"

[[mutants.keep]]
module = "eng_cfg"
reason = "drawn by the engine's own sign-off"

[[mutants.keep]]
module = "eng_chest"
reason = "drawn by the engine's own sign-off"

[[mutants.keep]]
module = "eng_code"
reason = "drawn by the engine's own sign-off"

[[mutants.keep]]
module = "eng_combine"
reason = "drawn by the engine's own sign-off"

[[mutants.keep]]
module = "eng_despread"
reason = "drawn by the engine's own sign-off"

[[mutants.keep]]
module = "eng_respread"
reason = "drawn by the engine's own sign-off"

[[mutants.keep]]
module = "eng_ring"
reason = "drawn by the engine's own sign-off"

[[mutants.keep]]
module = "eng_seq"
reason = "drawn by the engine's own sign-off"

[[mutants.keep]]
module = "eng_state"
reason = "drawn by the engine's own sign-off"

[[mutants.keep]]
module = "eng_weight"
reason = "drawn by the engine's own sign-off"

[[mutants.keep]]
module = "eddy_sram_ring"
reason = "drawn by the engine's own sign-off"

[[mutants.keep]]
module = "eddy_sram_state"
reason = "drawn by the engine's own sign-off"
