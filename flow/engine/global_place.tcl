# ==============================================================================
# global_place.tcl
# Engine global placement, timing driven
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage pdn

set_routing_layers -signal $min_layer-$max_layer

# Buffered against the data limit on its first rough wires, global placement
# added about 3,000 cells that placed wires no longer need, half a point of
# utilization. It works to the cells' own limit, and the SDC's holds from
# detailed placement on.
set_max_transition $place_max_slew [current_design]
set_max_transition -data_path $place_max_slew [all_clocks]

global_placement -timing_driven -density $place_density

write_figures global_place
save_stage global_place
