# ==============================================================================
# global_place.tcl
# Top-level global placement, timing driven
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage pdn

set_routing_layers -signal $min_layer-$max_layer

global_placement -timing_driven -density $place_density

write_figures global_place
save_stage global_place
