# ==============================================================================
# global_route.tcl
# Engine global route and timing from its wires
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set ::clock_tree_built 1
open_stage_corners cts
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Metal2 holds the pin access of every cell, so it keeps most of its room
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

file delete -force $out_dir/global_route_congestion.rpt
global_route -guide_file $out_dir/route.guide -allow_congestion \
    -congestion_report_file $out_dir/global_route_congestion.rpt

# Hold into the SRAMs is repaired again on the wires of the global route, and
# the nets that repair and legalizing touched are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
# Only failing paths are changed here. A full pass resized about 1,200 cells
# and added 800 buffers on paths that met with 0.6 ns in hand, which the
# routed repair does not need.
repair_timing -setup -few_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion

# Overflow in tracks over the adjusted capacity, summed from the report
# The router writes the report only where it left congestion, so a missing
# report means none; an older one is removed before routing.
set overflow 0
if {[file exists $out_dir/global_route_congestion.rpt]} {
    set report [open $out_dir/global_route_congestion.rpt]
    foreach {match tracks} [regexp -all -inline {congestion:([0-9]+)} [read $report]] {
        incr overflow $tracks
    }
    close $report
}

write_figures global_route -global_routing [concat [clock_figures] [list overflow $overflow]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/global_route_hold.rpt

save_stage global_route
