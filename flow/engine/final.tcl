# ==============================================================================
# final.tcl
# Engine final database, DEF, netlist and figures
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set ::clock_tree_built 1
open_stage_corners eco
set_propagated_clock [all_clocks]

# The rows were filled before detailed routing; every cell gets its supplies
connect_supplies
check_placement -verbose

save_stage final
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# ------------------------------------------------------------------------------
# Figures from the extracted wires
# ------------------------------------------------------------------------------

read_extraction final

with_output_to_variable antenna_text { check_antennas }
set antennas [expr {[regexp {Found ([0-9]+) net violations} $antenna_text -> count] ? $count : "unknown"}]

write_figures final "" [concat [clock_figures] [list antennas $antennas]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_drv.rpt
