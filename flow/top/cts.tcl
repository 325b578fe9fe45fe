# ==============================================================================
# cts.tcl
# Top-level clock trees and repair after them
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage_corners detail_place

set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The builder aims at the SDC's clock-path limit, which is tightened for the
# tree alone and read back with the constraints after it
set_max_transition -clock_path $clock_tree_slew [all_clocks]

# The engines' views carry their own clock insertion delay, which the builder
# takes into the balance, so the top's registers are clocked as late as the
# engines' own. The cells' fan-out limit of 8 binds the tree too.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -buf_list $cts_buffers -root_buf $cts_root_buffer

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

sharpen_clock_nets $clock_slew_aim $clock_sharpen_cell [concat $cts_buffers $cts_root_buffer]
estimate_parasitics -placement

report_clock_skew -digits 3 > $out_dir/cts_skew.rpt
report_clock_latency -digits 3 > $out_dir/cts_latency.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
improve_placement
check_placement -verbose

write_figures cts -placement [concat [clock_figures] [trunk_figures]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_drv.rpt

save_stage cts
