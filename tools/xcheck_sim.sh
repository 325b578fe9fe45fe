#!/usr/bin/env bash
# ==============================================================================
# xcheck_sim.sh
# Four-state reset check under Poppy
# ==============================================================================
# Arguments: SOURCES.f TOP PLUSARGS...
set -euo pipefail

sources=$1
top=$2
shift 2

# Registers start at X: no -initreg, no --x-initial and no two-state option
exec poppy sim -f "$sources" --top "$top" --timescale 1ns/1ps --seed 1 \
  --threads "${XCHECK_THREADS:-2}" --build-threads "${XCHECK_THREADS:-2}" "$@"
