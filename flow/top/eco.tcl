# ==============================================================================
# eco.tcl
# Top-level timing and marker repair on the routed database
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set ::clock_tree_built 1
open_stage_corners detail_route
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

# Each corner reads the written parasitics: timed straight after extraction in
# a session with two corners, the slow corner's hold came out 1 ns worse.
read_extraction eco_routed
set before_setup [sta::worst_slack -max]
set before_hold  [sta::worst_slack -min]
puts [format "routed: setup %.3f ns, hold %.3f ns" $before_setup $before_hold]

# Data edges to the repair's own limit, tighter than the SDC's
set_max_transition $eco_data_slew [current_design]
set_max_transition -data_path $eco_data_slew [all_clocks]

# The rows were filled before routing, so new buffers need the fill taken out
# first. Each round routes, extracts and times again, and a round that loses
# is taken back.
remove_fillers
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file [scaled_rules]] \
    -design_args [list -cap_margin $eco_cap_margin] \
    -route_args [list -droute_time_limit $route_time_limit]
filler_placement sg13g2_fill_*
connect_supplies

# ------------------------------------------------------------------------------
# Markers and antennas
# ------------------------------------------------------------------------------

set markers [finish_route]
puts "router markers left: $markers"

with_output_to_variable antenna_text { check_antennas }
set antennas [expr {[regexp {Found ([0-9]+) net violations} $antenna_text -> count] ? $count : "unknown"}]

save_stage eco

# The SDC's own limits again for the figures
read_constraints
set_propagated_clock [all_clocks]

read_extraction eco
write_figures eco "" [concat [clock_figures] [trunk_figures] \
    [list drc $markers antennas $antennas \
          routed_setup [format %.3f $before_setup] routed_hold [format %.3f $before_hold]]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/eco_drv.rpt
