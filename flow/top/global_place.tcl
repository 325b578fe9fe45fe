# ==============================================================================
# global_place.tcl
# Top-level global placement, timing driven
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage pdn

set_routing_layers -signal $min_layer-$max_layer

# Flops without a reset hold RESET_B high, and synthesis gives them all one
# tie cell. Each gets a tie cell of its own before timing-driven placement
# can buffer the constant across the die.
set tie_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tiehi] 0] library]]
repair_tie_fanout -separation 2.0 $tie_library/sg13g2_tiehi/L_HI

global_placement -timing_driven -density $place_density

write_figures global_place
save_stage global_place
