# ==============================================================================
# merged_drc.mk
# Kit DRC of the merged top GDS with the engines' layouts
# ==============================================================================

MERGED_GDS         ?= $(HO_TOP)/eddy_pic.gds
MERGED_DRC_DIR     ?= build/merged_drc
MERGED_DRC_THREADS ?= 3
MERGED_DRC_TIMEOUT ?= 7200

DRC_DECK   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
MERGED_DRC = env PYTHONDONTWRITEBYTECODE=1 $(PYTHON_EXE) scripts/merged_drc.py
MERGED_DRC_RUN = $(MERGED_DRC) check --deck $(DRC_DECK) --top eddy_pic --block eddy_engine \
                 --threads $(MERGED_DRC_THREADS) --timeout $(MERGED_DRC_TIMEOUT)

# ------------------------------------------------------------------------------
# Good run
# ------------------------------------------------------------------------------

.PHONY: check-merged-drc check-merged-drc-bad
check-merged-drc:
	rm -rf $(MERGED_DRC_DIR)/good
	$(MERGED_DRC_RUN) $(MERGED_GDS) $(MERGED_DRC_DIR)/good
	$(MERGED_DRC) summary $(MERGED_DRC_DIR)/good/summary.txt

# ------------------------------------------------------------------------------
# Damaged copy
# ------------------------------------------------------------------------------

# The check must fail on a copy with one top Metal2 piece moved into an
# engine, beside the engine's own Metal2
check-merged-drc-bad:
	rm -rf $(MERGED_DRC_DIR)/bad
	mkdir -p $(MERGED_DRC_DIR)/bad
	$(MERGED_DRC) damage $(MERGED_GDS) $(MERGED_DRC_DIR)/bad/damaged.gds $(MERGED_DRC_DIR)/bad/damage.json \
	    --top eddy_pic --block eddy_engine
	$(MERGED_DRC_RUN) $(MERGED_DRC_DIR)/bad/damaged.gds $(MERGED_DRC_DIR)/bad/run; test $$? -eq 1
	$(MERGED_DRC) expect $(MERGED_DRC_DIR)/bad/run $(MERGED_DRC_DIR)/bad/damage.json
