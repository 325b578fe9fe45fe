# ==============================================================================
# detail_route.tcl
# Engine fill and detailed route
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set ::clock_tree_built 1
open_stage_corners global_route
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Decap cells break the kit's Metal1 rules, so the rows get plain fill only
filler_placement sg13g2_fill_*
connect_supplies

detailed_route -output_drc $out_dir/detail_route_drc.rpt -verbose 1

set drc 0
if {[file exists $out_dir/detail_route_drc.rpt]} {
    set report [open $out_dir/detail_route_drc.rpt]
    set drc [regexp -all -line {^violation type} [read $report]]
    close $report
}

with_output_to_variable antenna_text { check_antennas }
set antennas [expr {[regexp {Found ([0-9]+) net violations} $antenna_text -> count] ? $count : "unknown"}]

# Extraction drops the router's patches, so the routes are saved first
save_stage detail_route
write_def $out_dir/routed.def
write_verilog $out_dir/routed.v

read_extraction routed

write_figures detail_route "" [concat [clock_figures] [list drc $drc antennas $antennas]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/detail_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/detail_route_hold.rpt
