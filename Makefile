# ==============================================================================
# Makefile
# Eddy-PIC implementation: synthesis and layout of both levels
# ==============================================================================

THREADS ?= 8

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk

.DEFAULT_GOAL := place-engine
