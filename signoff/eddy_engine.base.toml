# ==============================================================================
# eddy_engine.base.toml
# Design, views and checks of the hardened engine
# ==============================================================================

design  = "designs/eddy_engine.json"

[files]
synth = "build/eddy_engine/synth.v"
def   = "build/eddy_engine/final.def"
gds   = "build/eddy_engine/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/eddy_engine.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/eddy_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eddy_engine.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The sample banks stand only in the top's RTL, which the bench simulates
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The top's registers at the crossbar edge
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# The top joins the four engines' valid outputs into these two
[[timing.port]]
name      = ["regen_ready", "sym_ready"]
modes     = ["func"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name       = ["*"]
modes      = ["capture", "shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sg13g2_buf_4"
load_ff    = 20

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# The SDC's data limit, which sign-off then holds it to
[timing]
max_slew_ns = 0.5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------

# Register word bits that no engine register holds
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]"]
reason = "no engine register holds bits 30 to 26 of the register word (eng_cfg)"

# The engine's reset comes from the top's synchronizer, which test_mode bypasses
# at the top, and its clock gates take scan_en, so nothing inside reads it.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "kept on the engine's port list for the top's uniform scan wiring; no engine logic reads it"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
