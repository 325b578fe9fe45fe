# ==============================================================================
# abstract.tcl
# Engine LEF abstract and timing view of one corner
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# One corner a run: with several loaded, every view would take the slow
# corner's clock-to-output.
set corner_name $::env(VIEW_CORNER)
set corner [lindex [lmap {key value} [array get cell_corner] {
    if {$value eq $corner_name} { set key } else { continue }
}] 0]
if {$corner eq ""} { error "abstract.tcl: unknown corner $corner_name" }

open_stage detail_place $corner
set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

set abstract_dir $out_dir/abstract
file mkdir $abstract_dir

write_timing_model -library_name ${design}_$corner_name -cell_name $design \
    $abstract_dir/${design}_$corner_name.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
