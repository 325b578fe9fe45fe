# ==============================================================================
# eddy_pic.base.toml
# Design, views and checks of the Eddy-PIC top level
# ==============================================================================

design   = "design.json"

# The flat top holds four engines: 15 mm2 of die and about 240,000 cells.
# A larger patience does not reach the mutant proofs, which stop at 20 CPU
# seconds at patience 3 and 10 alike, where the unchanged top takes about
# 500 against itself (run 046), so the top keeps 3.
patience = 3

[files]
synth = "build/eddy_pic/synth.v"
def   = "build/eddy_pic/final.def"
gds   = "build/eddy_pic/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/eddy_pic.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/eddy_pic.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eddy_pic.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "eddy_engine"
lef  = "build/eddy_engine/abstract/eddy_engine.lef"
gds  = "build/eddy_engine/final.gds"

[macro.lib]
slow_1p08V_125C = "build/eddy_engine/abstract/eddy_engine_slow_1p08V_125C.lib"
typ_1p20V_25C   = "build/eddy_engine/abstract/eddy_engine_typ_1p20V_25C.lib"
fast_1p32V_m40C = "build/eddy_engine/abstract/eddy_engine_fast_1p32V_m40C.lib"

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# The SDC's data limit, which sign-off then holds it to
[timing]
max_slew_ns = 0.5

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asserted and released through a two-stage synchronizer on its own clock, whose first stage alone reads the pin"

# In the test modes the tester drives both resets past the synchronizers
[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester controls reset timing"

# Request and acknowledge each enter the other domain through eddy_sync
[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["*stage1*"]
reason = "register request into clk and acknowledge into cfg_clk, each through a two-stage synchronizer"

# The register port's word is held in cfg_clk while the request crosses, and
# the read word in clk while the acknowledge crosses back. Neither has a
# reset, so a reset of the holding side cannot change a word that the other
# side is taking.
[[crossing]]
scheme = "qualified"
from   = ["u_cfg.hold_we", "u_cfg.hold_addr", "u_cfg.hold_wdata"]
reason = "loaded only as cross_req rises and never reset, so they hold for as long as clk can take them on the synchronized request, up to three clk cycles after a controller reset clears cross_req"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.core_rdata"]
to     = ["u_cfg.cfg_rdata"]
reason = "loaded in clk as the acknowledge is raised and never reset, so it holds for as long as cfg_clk can take it on the synchronized acknowledge, a core reset included"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
