# ==============================================================================
# scan_swap.tcl
# Top-level flops swapped for scan flops
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage floorplan

scan_swap

save_stage scan_swap
