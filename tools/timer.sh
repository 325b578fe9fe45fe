#!/usr/bin/env bash
# ==============================================================================
# timer.sh
# Static timing of routed netlists, one thread
# ==============================================================================
# Usage: tools/timer.sh SCRIPT.tcl
set -u
exec laypnr -threads 1 -no_splash -exit "$@"
