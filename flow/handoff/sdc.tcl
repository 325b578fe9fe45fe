# ==============================================================================
# sdc.tcl
# Resolved constraints of one level and mode
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. $::env(HANDOFF_FLOW) setup.tcl]

# The port budgets count from the built tree, so each input and output delay
# is written against a register's clock pin and needs no helper to be read.
set ::SIGNOFF_MODE     $::env(HANDOFF_MODE)
set ::clock_tree_built 1
open_stage final slow
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(HANDOFF_OUT)
