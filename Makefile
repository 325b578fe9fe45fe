# ==============================================================================
# Makefile
# Eddy-PIC implementation: synthesis and layout of both levels
# ==============================================================================

THREADS ?= 8

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/merged_drc.mk

.DEFAULT_GOAL := place-engine
