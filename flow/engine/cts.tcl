# ==============================================================================
# cts.tcl
# Engine clock tree and repair after it
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage_corners detail_place

set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# The builder aims at the SDC's clock-path limit, which is tightened for the
# tree alone and read back with the constraints after it
set_max_transition -clock_path $clock_tree_slew [all_clocks]

# The cells' fan-out limit of 8 binds the tree too. The skew bound keeps the
# builder from trading skew for slack.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -buf_list $cts_buffers -root_buf $cts_root_buffer

# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again with the tree marked as built.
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

# Setup is met behind the tree with about 0.5 ns in hand, so only failing
# paths are changed. A full pass resizes and rebuffers thousands of cells on
# paths that met, and how many it keeps changes from one netlist to the next.
repair_design
repair_timing -setup -few_cells
repair_timing -hold -hold_margin $hold_margin

detailed_placement
improve_placement
check_placement -verbose

write_figures cts -placement [clock_figures]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_drv.rpt

save_stage cts
