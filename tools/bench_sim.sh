#!/usr/bin/env bash
# ==============================================================================
# bench_sim.sh
# Runs one bench run under Poppy, four-state
# ==============================================================================
# Arguments: SOURCES.f TOP PLUSARGS...
set -euo pipefail

sources=$1
top=$2
shift 2

# Verilator's seed and random-start plusargs map onto Poppy's own options
seed=1
extra=()
for arg in "$@"; do
  case "$arg" in
    +verilator+seed+*) seed=${arg#+verilator+seed+} ;;
  esac
done
for arg in "$@"; do
  case "$arg" in
    +verilator+rand+reset+2) extra+=(--two-state=random:"$seed" --two-state-module eddy_pic) ;;
  esac
done

# THREADS caps the simulation and build threads, as in tools.mk
if [ -n "${THREADS:-}" ]; then
  extra+=(--threads "$THREADS" --build-threads "$THREADS")
fi

exec poppy sim -f "$sources" --top "$top" --timescale 1ns/1ps --seed "$seed" "${extra[@]}" "$@"
