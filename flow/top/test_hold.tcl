# ==============================================================================
# test_hold.tcl
# Top-level hold repair in the capture mode, after the clock trees
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# In the functional mode clk and cfg_clk are asynchronous, so the tree stage
# repairs no hold between them. In the test modes the tester runs both at
# 40 ns and they are timed as one clock, while cfg_clk's small tree reaches
# its registers about 2.5 ns before clk's. The request synchronizer's first
# stage and the register port's held word then miss hold from cfg_clk's
# registers. They are repaired here in the capture mode, at both corners. The
# shift mode has the same paths (a scan flop keeps its D-to-Q arc with the
# scan enable high), so this repair serves it too; its own shift paths were
# repaired in the functional mode, where scan_en is left free.
set ::SIGNOFF_MODE capture
set ::clock_tree_built 1
open_stage_corners cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set before [sta::worst_slack -min]

# ------------------------------------------------------------------------------
# Delay at the root of cfg_clk
# ------------------------------------------------------------------------------

# Hold repair alone would put over 2 ns of delay cells on the register port's
# held word, whose functional bound of 8 ns it then breaks. The cfg_clk tree
# is delayed at its root instead, up to the clk tree's arrival at the port's
# core-side registers. Neither domain's own paths change, the port budgets
# follow the tree's mean arrival, and the functional crossings are bounded
# without clock latency.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    return [expr {$total / [llength $pins]}]
}
set core_side [get_pins -of_objects [get_cells {u_cfg.reg_* u_cfg.core_rdata* u_cfg.solve_*}] -filter "name == CLK"]
set cfg_side  [get_pins -of_objects [get_cells {u_cfg.hold_* u_cfg.cfg_rdata*}] -filter "name == CLK"]

set root_delays 0
while {1} {
    set gap [expr {[mean_arrival $core_side] - [mean_arrival $cfg_side]}]
    if {$gap < $cfg_root_step || $root_delays >= 12} break
    insert_buffer -net [get_nets cfg_clk] -buffer_cell $cfg_root_delay \
        -buffer_name cfg_clk_delay -net_name cfg_clk_delayed
    incr root_delays
    estimate_parasitics -placement
}
puts [format "cfg_clk root: %d delay cells, %.3f ns left to clk's arrival" $root_delays $gap]

# The delay cells stand at the port and drive the wire to the root buffer
# with a weak output
sharpen_clock_nets $clock_slew_aim $clock_sharpen_cell [concat $cts_buffers $cts_root_buffer]
estimate_parasitics -placement
# The functional repairs that follow see no hold between the two clocks and
# would size these cells back down to buffers, so they are kept as placed
set before_cells [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
repair_timing -hold -hold_margin $hold_margin
set kept [lmap inst [[ord::get_db_block] getInsts] {
    if {[$inst getName] in $before_cells} continue
    $inst getName
}]
if {[llength $kept]} { set_dont_touch [get_cells $kept] }
puts "capture-mode hold cells kept: [llength $kept]"
detailed_placement
improve_placement
check_placement -verbose

puts [format "capture-mode hold: %.3f ns before, %.3f ns after" $before [sta::worst_slack -min]]
write_figures test_hold -placement [list hold_before [format %.3f $before]]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/test_hold_hold.rpt

save_stage test_hold
