# ==============================================================================
# detail_place.tcl
# Engine port buffers, design repair and legal placement
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage scan_stitch

place_output_registers [insts_of_master RM_IHPSG13_*]

set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

# The outputs drive the top's wires into the centre column, several times
# the 20 fF of the port budget, so they get a stronger buffer. The inputs
# fan out from the east edge over the core, and repairs leave port buffers
# as they are. With the smallest buffer, 133 of the 165 input nets broke the
# data limit and were buffered again behind it.
buffer_ports -inputs -buffer_cell sg13g2_buf_4
buffer_ports -outputs -buffer_cell sg13g2_buf_4

# Repair also builds the buffer tree of scan_en, whose fan-out is every flop
repair_design
share_sram_ties [insts_of_master RM_IHPSG13_*]

# The SRAM data registers moved after global placement, so the paths around
# them are repaired again. Only failing paths are changed: a full pass
# resizes thousands of cells on paths that met. Hold waits for the clock tree.
repair_timing -setup -few_cells

detailed_placement
improve_placement

# Improvement moves cells by wire length alone, so the worst paths get one
# more repair on the legal placement.
repair_timing -setup -few_cells
detailed_placement
check_placement -verbose

write_figures detail_place
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/detail_place_setup.rpt
report_checks -path_delay min -digits 3 > $out_dir/detail_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/detail_place_drv.rpt

save_stage detail_place
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v
