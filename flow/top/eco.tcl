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

# The flat timing of both levels counts the port budgets from the mean clock
# arrival over every register, the engines' included, about 0.53 ns earlier
# than the top's own mean. The outputs on clk are repaired against budgets
# that much tighter, and the constraints are read again before the figures.
foreach name {core_outside symbol_budget symbol_out core_test test_out} {
    if {![info exists ::$name]} { error "the constraints left no $name for the output repair" }
}
set_output_delay {*}$::core_outside -max [expr {$::symbol_budget + $flat_port_margin}] $::symbol_out
set_output_delay {*}$::core_outside -max [expr {$::core_test + $flat_port_margin}] $::test_out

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

# ------------------------------------------------------------------------------
# Long wires left over the limit
# ------------------------------------------------------------------------------

# A net between a bank stack's middle channel and the crossbar channel goes
# round the two banks in between, three times its span, and the repair's own
# repeaters can land back at the pins. Each single-load net still over the
# repair's limit gets a buffer half-way along its wire: where the wire goes
# round, on the far side of its box level with the middle of its pins, and
# else at the middle of its pins.
proc split_long_wires {limit buffer_cell} {
    set dbu [[[block] getTech] getDbUnitsPerMicron]
    set found {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} continue
        set driver ""
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { set load $iterm }
        }
        if {$driver eq "" || $load eq ""} continue
        set pin [get_pins -quiet [$load getName]]
        if {$pin eq "" || [worst_pin_slew $pin] * 1e9 <= $limit} continue
        lassign [$driver getAvgXY] - x1 y1
        lassign [$load getAvgXY] - x2 y2
        set box [$wire getBBox]
        set span [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
        set x [expr {($x1 + $x2) / 2.0}]
        set y [expr {($y1 + $y2) / 2.0}]
        if {[odb::dbWire_getLength $wire] > 1.3 * $span} {
            # The wire goes round across the line of its pins, on the side
            # of its box that lies further from them
            if {abs($x2 - $x1) < abs($y2 - $y1)} {
                set x [expr {abs([$box xMin] - $x) > abs([$box xMax] - $x) ? [$box xMin] : [$box xMax]}]
            } else {
                set y [expr {abs([$box yMin] - $y) > abs([$box yMax] - $y) ? [$box yMin] : [$box yMax]}]
            }
        }
        lappend found [list $net $pin [expr {$x / $dbu}] [expr {$y / $dbu}] [worst_pin_slew $pin]]
    }
    foreach item $found {
        lassign $item net pin x y slew
        odb::dbWire_destroy [$net getWire]
        insert_buffer -load_pins $pin -buffer_cell $buffer_cell -location [list $x $y] \
            -buffer_name wire_split -net_name wire_split_net
        puts [format "split_long_wires: %s %.3f ns, buffer at %.1f %.1f" [$net getName] [expr {$slew * 1e9}] $x $y]
    }
    puts "split_long_wires: [llength $found] nets over $limit ns split"
    return [llength $found]
}

read_extraction eco_left
global_route -start_incremental

# A clock net that the router took round a detour can leave its loads' edges
# over the limit: one ran 1,862 um for pins 743 um apart, and four leaf
# buffers took edges of 0.32 ns. Each clock net with a load edge over the
# tree's aim is routed again from scratch.
set rerouted 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin ne ""} { set worst [expr {max($worst, [worst_pin_slew $pin])}] }
    }
    if {$worst * 1e9 > $clock_slew_aim} {
        odb::dbWire_destroy [$net getWire]
        puts [format "clock net %s routed again, load edge %.3f ns" [$net getName] [expr {$worst * 1e9}]]
        incr rerouted
    }
}
puts "clock nets routed again: $rerouted"
set placed {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
}
if {[split_long_wires $eco_data_slew $long_wire_buffer] > 0} {
    # Only the new buffers move into legal sites
    foreach inst $placed { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $placed { $inst setPlacementStatus PLACED }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1 -droute_time_limit $route_time_limit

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
