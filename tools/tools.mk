# ==============================================================================
# tools.mk
# Tool commands and options for synthesis, layout and proof
# ==============================================================================

THREADS ?= 6

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH        = env TMPDIR=/tmp THREADS=$(THREADS) gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_REF    = env TMPDIR=/tmp gatesyn ref --threads $(THREADS)

# Cells that synthesis must not pick: scan flops come from the scan swap,
# clock gates only from the wrapper, and the rest have no use in logic.
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dl* sg13g2_sighold \
                 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* \
                 sg13g2_dfrbp_2

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

PNR     = laypnr -threads $(THREADS) -no_splash -exit
PNR_LOG = -log

# Pictures come from OpenROAD's own viewer, which reads DEF
VIEWER  = env QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -gui

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQCHECK        = eqcheck
EQCHECK_BUDGET = 600

EQUIVALENCE    = EQ_BUDGET=$(EQCHECK_BUDGET) THREADS=$(THREADS) tools/equivalence.sh

# ------------------------------------------------------------------------------
# Checks on a layout
# ------------------------------------------------------------------------------

# The floorplan check uses OpenROAD's commands only; the layout tool runs it
CHECKER = laypnr -threads $(THREADS) -no_splash -exit
